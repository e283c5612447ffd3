# ============================================================================
#  eco.tcl : timing and slew repair on the routed block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] margins.tcl]
set_thread_count $pnr(threads)

set from      [setting_from_env PNR_ECO_FROM 12_final]
set to        [setting_from_env PNR_ECO_TO   13_eco]
set spef_dir  [setting_from_env PNR_ECO_SPEF_DIR $pnr(out)]

read_db [stage_db $from]
define_corners slow fast
foreach lib $pnr(libs) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {ss_100C_1v60 ff_n40C_1v95} $lib]
}
set_routing_layers -signal $pnr(signal_layers) -clock $pnr(clock_layers)

set block   [ord::get_db_block]
set reports [file join $pnr(out) reports]
file mkdir $reports

# ----------------------------------------------------------------------------
#  Extraction
# ----------------------------------------------------------------------------
# Sign-off's own extraction where a run has left it, else the final stage's.
set slow_spef [file join $spef_dir ss_100C_1v60.spef]
set fast_spef [file join $spef_dir ff_n40C_1v95.spef]
if {![file exists $slow_spef] || ![file exists $fast_spef]} {
    set slow_spef [file join $spef_dir $from.max.spef]
    set fast_spef [file join $spef_dir $from.min.spef]
}
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
puts "eco: parasitics from $slow_spef and $fast_spef"

# The constraints follow the parasitics, because the port budgets take their
# reference pin from the routed clock arrivals.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
#  Placement before the edits
# ----------------------------------------------------------------------------
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------
# The scan-enable trees are held from repair since placement, and repair
# now sees their routed trunks, which can run a millimetre between buffers,
# and the leaves of clock gates that the tree builder moved. They are
# released for this repair, which sees them switching, and held again
# after it.
set held {}
foreach port $pnr(scan_enable_ports) {
    foreach net [$block getNets] {
        if {[string match ${port}_* [$net getName]] && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    foreach inst [$block getInsts] {
        if {[string match ${port}_* [$inst getName]] && [$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
}
puts "eco: [llength $held] scan-enable nets and buffers released for repair"

global_route -start_incremental
set held_enables [free_scan_enables]
repair_design -slew_margin $pnr(eco_electrical_margin) -cap_margin $pnr(eco_electrical_margin)
hold_scan_enables $held_enables
foreach object $held {
    $object setDoNotTouch 1
}
repair_timing -setup -setup_margin $margin(routed)
repair_timing -hold -hold_margin $margin(hold)

# Cells that the repair left alone are locked, so that legalization moves
# only new and resized ones.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
pad_cells
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}

# ----------------------------------------------------------------------------
#  Wires of changed nets
# ----------------------------------------------------------------------------
# Every net on a new, resized or moved cell loses its wires and is routed
# again from fresh guides.
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"

global_route -end_incremental
proc route_details {} {
    detailed_route \
        -bottom_routing_layer met1 \
        -top_routing_layer    [lindex [split $::pnr(signal_layers) -] end] \
        -output_drc           [file join $::reports ${::to}_drc.rpt] \
        -or_seed              $::pnr(seed) \
        -verbose              1
}
route_details

# ----------------------------------------------------------------------------
#  Antennas
# ----------------------------------------------------------------------------
# A block may ask for one repair of every net within a margin of the rule
# first, for nets that the router's check passes at the limit and sign-off's
# fails.
if {$pnr(eco_antenna_margin) > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $pnr(eco_antenna_margin)
    pad_cells
    detailed_placement
    route_details
}

# Rerouted long nets can break the antenna rule again. They are repaired and
# routed once more, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "eco: round $round, $antennas antenna violations"
    if {!$antennas} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    pad_cells
    detailed_placement
    route_details
}

global_connect
check_placement -verbose
check_supplies 1

save_stage $to
