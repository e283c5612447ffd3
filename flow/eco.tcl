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

# ----------------------------------------------------------------------------
#  Clock balance
# ----------------------------------------------------------------------------
# Routing slows the tree unevenly: trunk nets carried 0.8 to 3 times their
# estimated wire capacitance, and whole branches came out 0.2 to 0.6 ns off
# the median register latency, while nine in ten registers lay within
# 0.36 ns of each other. With the routed extraction loaded, each leaf net,
# one that drives register clock pins, is timed once. An early leaf gets a
# delay cell ahead of its driver, the one of pnr(clock_balance_cells) that
# brings it nearest the median, and keeps it only where it does so. Late
# leaves are treated first, below: taking out the buffer behind a gate left
# its registers' clock pins at 239 ps of slew at the typical corner, over
# the 150 ps limit (run G11), so only buffers that drive another clock cell
# are taken out.
proc pin_latency {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    set head "($::pnr(balanced_clock) ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2.0}
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set dont_use_cells {}
if {$pnr(dont_use_file) ne "" && [file exists $pnr(dont_use_file)]} {
    foreach line [split [read [set handle [open $pnr(dont_use_file)]]] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { lappend dont_use_cells $line }
    }
    close $handle
}

proc largest_of_kind {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> kind size]} { return "" }
    set best ""
    set best_size $size
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp {^(.*)_(\d+)$} $name -> other other_size] || $other ne $kind} continue
            if {$name in $::dont_use_cells || $other_size <= $best_size} continue
            set best $name
            set best_size $other_size
        }
    }
    return $best
}

proc extract_slow {round} {
    set base [file join $::pnr(out) ${::to}_slew_$round]
    write_def $base.def
    set rules [file join [setting_from_env PDK_ROOT /opt/pdk] [setting_from_env PDK sky130A] \
        libs.tech openlane rules.openrcx.sky130A.max.calibre]
    set handle [open $base.tcl w]
    puts $handle [list foreach lef [concat [list $::pnr(tech_lef) $::pnr(cell_lef)] $::pnr(macro_lefs)] { read_lef $lef }]
    puts $handle [list read_def $base.def]
    puts $handle [list extract_parasitics -ext_model_file $rules]
    puts $handle [list write_spef $base.spef]
    close $handle
    file delete -force $base.spef
    if {[catch {exec [setting_from_env PNR_EXTRACTOR openroad] -no_splash -no_init -threads 1 -exit $base.tcl >& $base.log}]
        || ![file exists $base.spef]} {
        error "eco: extraction of round $round failed, see $base.log"
    }
    read_spef -corner slow $base.spef
    file delete $base.def $base.spef
}

proc slew_drivers {} {
    set block [ord::get_db_block]
    set held_enables [free_scan_enables]
    with_output_to_variable text { report_check_types -max_slew -violators -digits 3 }
    hold_scan_enables $held_enables
    set drivers [dict create]
    set pins 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} continue
        set cut [string last / $pin]
        if {$cut < 0} continue
        set name [string range $pin 0 [expr {$cut - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst eq "NULL"} { error "eco: slew report names unknown pin $pin" }
        if {[[$inst getMaster] isBlock]} continue
        incr pins
        set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
        set driver [leaf_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
            puts "eco: $pin ([format %.3f $slew] ns) has no cell driver to resize"
            continue
        }
        dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
    return [list $pins $drivers]
}

# Each given driver takes the largest size of its kind that may be used.
# Returns the number of cells resized.
proc upsize_drivers {drivers} {
    set resized 0
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        set larger [largest_of_kind $master]
        if {$larger eq ""} {
            puts "eco: $name ($master) has no larger size"
            continue
        }
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell $name $larger
        $inst setDoNotTouch $touch
        puts "eco: $name $master -> $larger"
        incr resized
    }
    return $resized
}

proc leaf_latencies {} {
    set leaves [dict create]
    foreach pin [all_registers -clock [get_clocks $::pnr(balanced_clock)] -clock_pins] {
        set name [get_full_name $pin]
        if {[regexp {/clk[01]$} $name]} continue
        set inst [[ord::get_db_block] findInst [string range $name 0 [string last / $name]-1]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $name [string last / $name]+1 end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $leaves [$net getName]]} {
            dict set leaves [$net getName] count [expr {[dict get $leaves [$net getName] count] + 1}]
            continue
        }
        set value [pin_latency $pin]
        if {$value ne ""} { dict set leaves [$net getName] [dict create latency $value count 1] }
    }
    return $leaves
}

proc latency_median {leaves} {
    set values {}
    dict for {name leaf} $leaves {
        lappend values {*}[lrepeat [dict get $leaf count] [dict get $leaf latency]]
    }
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

set balance_nets {}
set leaves [leaf_latencies]
set median [latency_median $leaves]
set half   [expr {$pnr(clock_balance_window) / 2.0}]

# ----------------------------------------------------------------------------
#  Late branches
# ----------------------------------------------------------------------------
# On the routed block of run G21 the registers' latencies spread from 0.16 ns
# ahead of the median to 0.46 ns after it, and the 85 registers more than
# 0.25 ns after it sat on 15 leaves, most of them behind lane 7's and lane
# 5's gates. Their paths hold clock buffers that only repeat the clock to one
# other clock cell: three clkbuf_4 within 10 um of each other ahead of lane
# 7's latest leaves, and two buffers between the trunk and lane 7's gate,
# whose branch lay 0.15 ns after the median on average. Such a buffer is
# taken out, and the cell that it drove is fed from its input: that driver
# then sees one clock pin in place of another, no larger and a few
# micrometres further.
#
# The latest leaf is taken while it lies more than pnr(clock_late_limit)
# after the median. Of the buffers on its path that drive a single clock
# cell within pnr(clock_bypass_reach) of them and no macro clock pin below,
# the one whose branch would lose fewest leaves to the early side is taken
# out, and every leaf of its branch is counted earlier by the buffer's
# delay, its output wire included. No branch is taken more than 1.5 times
# the limit ahead of the median. Leaves then ahead of the median are
# delayed again by the early balance below, which reads these counts.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    set head "($::pnr(balanced_clock) ^) "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    set rest [string range $text [expr {$at + [string length $head]}] end]
    if {![regexp {^r (\S+):(\S+) f (\S+):(\S+)} $rest -> rise_early rise_late fall_early fall_late]} { return "" }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc clock_input {inst} {
    set input [$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    expr {$input eq "NULL" ? "" : $input}
}

# Cells from a leaf's driver up to the root, leaf driver first.
proc clock_path {net} {
    set path {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver [leaf_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {__(clk(buf|inv)_\d+|s?dlclkp_\d+|clkdlybuf\w+)$} [[$inst getMaster] getName]]} break
        lappend path [$inst getName]
        set input [clock_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

proc reaches_macro {net depth} {
    if {$depth > 64} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { return 1 }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                && [$output getNet] ne $net && [[$output getNet] getSigType] eq "CLOCK"} {
                if {[reaches_macro [$output getNet] [expr {$depth + 1}]]} { return 1 }
            }
        }
    }
    return 0
}

# The one clock cell input that a repeating buffer drives, or "".
proc bypass_load {inst} {
    if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} { return "" }
    set input  [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} { return "" }
    set net [$output getNet]
    if {[llength [$net getBTerms]]} { return "" }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {![regexp {__(clk(buf|inv)_\d+|s?dlclkp_\d+)$} [[$load_inst getMaster] getName]]} { return "" }
    if {[$load getMTerm] ne [[clock_input $load_inst] getMTerm]} { return "" }
    # The driver ahead must see no more pin capacitance than before, within
    # a tenth (a clkbuf_8 ahead of a gate gives way to the gate's clock pin,
    # 2% larger): a size-1 gate that took a leaf buffer's input, twice a
    # clkbuf_4's, slowed its other branch by 0.45 ns in the derivative's
    # first trial.
    set load_cap   [get_property [lindex [get_lib_pins */[[$load_inst getMaster] getName]/[[$load getMTerm] getName]] 0] capacitance]
    set buffer_cap [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/A] 0] capacitance]
    if {$load_cap > 1.1 * $buffer_cap} { return "" }
    lassign [$inst getLocation] x y
    lassign [$load_inst getLocation] lx ly
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {abs($x - $lx) + abs($y - $ly) > $::pnr(clock_bypass_reach) * $dbu} { return "" }
    if {[reaches_macro $net 0]} { return "" }
    return $load
}

set paths [dict create]
dict for {name leaf} $leaves {
    dict set paths $name [clock_path [$block findNet $name]]
}
set bypassed {}
set bypass_delay [dict create]
set given_up {}
for {set round 0} {$round < 200} {incr round} {
    set latest ""
    set latest_offset 0
    dict for {name leaf} $leaves {
        if {$name in $given_up} continue
        set offset [expr {[dict get $leaf latency] - $median}]
        if {$latest eq "" || $offset > $latest_offset} { set latest $name; set latest_offset $offset }
    }
    if {$latest eq "" || $latest_offset <= $pnr(clock_late_limit)} break
    set best ""
    set best_low 0
    set best_delay 0
    foreach cell [dict get $paths $latest] {
        if {$cell in $bypassed} continue
        set inst [$block findInst $cell]
        set load [bypass_load $inst]
        if {$load eq ""} continue
        if {![dict exists $bypass_delay $cell]} {
            set buffer_in [clock_arrival [get_pins $cell/A]]
            set load_in   [clock_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
            dict set bypass_delay $cell [expr {$buffer_in eq "" || $load_in eq "" ? 0 : $load_in - $buffer_in}]
        }
        set delay [dict get $bypass_delay $cell]
        if {$delay <= 0} continue
        set low ""
        dict for {name path} $paths {
            if {$cell ni $path} continue
            set offset [expr {[dict get $leaves $name latency] - $median - $delay}]
            if {$low eq "" || $offset < $low} { set low $offset }
        }
        # No branch is taken further ahead of the median than the early
        # balance's delay cells reach back.
        if {$low < -1.5 * $pnr(clock_late_limit)} continue
        if {$best eq "" || $low > $best_low} { set best $cell; set best_low $low; set best_delay $delay }
    }
    if {$best eq ""} {
        lappend given_up $latest
        puts [format "eco: late leaf %s, %+.3f ns, has no buffer to take out" $latest $latest_offset]
        continue
    }
    lappend bypassed $best
    set moved 0
    dict for {name path} $paths {
        if {$best ni $path} continue
        dict set leaves $name latency [expr {[dict get $leaves $name latency] - $best_delay}]
        incr moved
    }
    puts [format "eco: late leaf %s, %+.3f ns: %s taken out, %d leaves %.3f ns earlier, earliest then %+.3f ns" \
        $latest $latest_offset $best $moved $best_delay $best_low]
}
foreach cell $bypassed {
    set inst    [$block findInst $cell]
    set load    [bypass_load $inst]
    set input   [[$inst findITerm A] getNet]
    set output  [[$inst findITerm X] getNet]
    foreach net [list $input $output] { $net setDoNotTouch 0 }
    $inst setDoNotTouch 0
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $load connect $input
    lappend balance_nets [$input getName]
}
puts "eco: [llength $bypassed] repeating clock buffers taken out"
set delayed 0
set trial [dict create]
dict for {name leaf} $leaves {
    set offset [expr {[dict get $leaf latency] - $median}]
    set net    [$block findNet $name]
    set driver [leaf_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input_pin [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]
    if {$offset < -$half && [regexp {__(clk(buf|inv)_|s?dlclkp)} $master]} {
        set input [$inst findITerm $input_pin]
        set source [[$input getNet] getName]
        insert_buffer -buffer_cell [lindex $pnr(clock_balance_cells) 0] \
            -load_pins [list [$inst getName]/$input_pin] -buffer_name clock_balance -net_name clock_balance
        set buffer [[leaf_driver [[$inst findITerm $input_pin] getNet]] getInst]
        [[$inst findITerm $input_pin] getNet] setSigType CLOCK
        lappend balance_nets $source [[[$inst findITerm $input_pin] getNet] getName]
        dict set trial $name [list $buffer $offset]
        incr delayed
    }
}
puts [format "eco: clock leaves against the median of %.3f ns: %d delayed" $median $delayed]

# Each delay cell is then sized: the cells are tried in order of delay, and
# the one that leaves its leaf nearest the median stays.
if {$delayed} {
    set kept_out 0
    dict for {name entry} $trial {
        lassign $entry buffer offset
        set pin [lindex [lmap iterm [[$block findNet $name] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set best ""
        set best_error 0
        foreach cell $pnr(clock_balance_cells) {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            set value [pin_latency [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
            if {$value eq ""} continue
            set error [expr {abs($value - $median)}]
            if {$best eq "" || $error < $best_error} {
                set best $cell
                set best_error $error
                set best_late [expr {$value - $median}]
            }
        }
        # A leaf keeps its old path where no cell brings it nearer the
        # median or to no more than the late limit less half the window
        # after it, since the leaves that the late pass could not mend stay
        # up to that limit after the median anyway.
        if {$best_error >= abs($offset) && $best_late > $pnr(clock_late_limit) - $half} {
            set source_net [[$buffer findITerm A] getNet]
            set delay_net  [[$buffer findITerm X] getNet]
            set load_pin   [lindex [lmap iterm [$delay_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
            $load_pin disconnect
            odb::dbInst_destroy $buffer
            set balance_nets [lsearch -all -inline -not -exact $balance_nets [$delay_net getName]]
            odb::dbNet_destroy $delay_net
            $load_pin connect $source_net
            incr kept_out
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
    }
    puts "eco: $kept_out delayed leaves kept their path, no cell brought them nearer the median or under the late limit"
}
set held_enables [free_scan_enables]
repair_design -slew_margin $pnr(eco_electrical_margin) -cap_margin $pnr(eco_electrical_margin)
hold_scan_enables $held_enables
foreach object $held {
    $object setDoNotTouch 1
}
# The delay cells' nets and every net routed again carry no extraction
# yet, so setup repair aims 0.15 ns past the routed margin: with the margin
# alone, two paths launched from a late leaf into an early one came out at
# -0.10 ns once routed again (run GC8). A block may aim higher on both.
set setup_aim [expr {[info exists pnr(eco_setup_aim)] ? $pnr(eco_setup_aim) : $margin(routed) + 0.15}]
set hold_aim  [expr {[info exists pnr(eco_hold_aim)] ? $pnr(eco_hold_aim) : $margin(hold)}]
puts "eco: repair aims at $setup_aim ns of setup and $hold_aim ns of hold slack"
repair_timing -setup -setup_margin $setup_aim
repair_timing -hold -hold_margin $hold_aim

# Hold repair comes after the electrical repair, and one of its buffers
# drove two others over a long wire at 1.03 ns of slew (run GC8), so the
# electrical repair runs once more.
set held_enables [free_scan_enables]
repair_design -slew_margin $pnr(eco_electrical_margin) -cap_margin $pnr(eco_electrical_margin)
hold_scan_enables $held_enables

# Cells that the repair left alone are locked, so that legalization moves
# only new and resized ones. Every net on a new, resized or moved cell then
# loses its wires and is routed again from fresh guides.
proc legalize_and_unroute {before extra_nets} {
    set block [ord::get_db_block]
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
    foreach name $extra_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
}

proc placement_snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $before
}

# Legalizes resized cells with every other cell locked, and leaves the
# wires: the incremental global route takes off what no longer reaches a
# pin, and the detailed router goes on from the rest.
proc legalize_resized {before} {
    set block [ord::get_db_block]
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
}

legalize_and_unroute $before $balance_nets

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
#  Clock balance on the routed wires
# ----------------------------------------------------------------------------
# The delay cells above are chosen on the wires of the stage before, and
# the nets that they change are routed afterwards. On the first layout
# with split clock gates (run G31) one register came out 0.19 ns ahead of
# the median after this stage, alone 0.13 ns ahead of the next, and set
# the skew: the cell chosen for its leaf, a clkbuf_2, left it that early
# once the changed nets were routed. So the block, routed again and
# extracted at the slow corner, is balanced once more: each leaf more than
# half the window off the median, early or behind a delay cell of its own,
# takes the delay cell (or none, where it has one) that brings it nearest
# the median, and only the nets of changed cells are routed again. Rounds
# repeat up to pnr(eco_balance_rounds) times, while a leaf changes. The
# electrical and hold repair on the new routes below comes after it, so
# that hold repair sees the leaves as changed.
proc balance_cell_of {leaf_inst input_pin} {
    set net [[$leaf_inst findITerm $input_pin] getNet]
    if {$net eq "NULL"} { return "" }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set driver [leaf_driver $net]
    if {[llength $loads] != 1 || $driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $::pnr(clock_balance_cells) || ![string match clock_balance* [$inst getName]]} { return "" }
    return $inst
}

set balance_rounds [expr {[info exists pnr(eco_balance_rounds)] ? $pnr(eco_balance_rounds) : 1}]
for {set round 1} {$round <= $balance_rounds} {incr round} {
    extract_slow balance_$round
    set leaves [leaf_latencies]
    set median [latency_median $leaves]
    set before [placement_snapshot]
    global_route -start_incremental
    set changed_nets {}
    set changed 0
    dict for {name leaf} $leaves {
        set offset [expr {[dict get $leaf latency] - $median}]
        if {abs($offset) <= $half} continue
        set net    [$block findNet $name]
        set driver [leaf_driver $net]
        if {$driver eq ""} continue
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(clk(buf|inv)_|s?dlclkp)} $master]} continue
        set input_pin [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]
        set cell [balance_cell_of $inst $input_pin]
        if {$cell eq "" && $offset > 0} continue
        set pin [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
        set old_master [expr {$cell eq "" ? "" : [[$cell getMaster] getName]}]
        if {$cell eq ""} {
            set source [[[$inst findITerm $input_pin] getNet] getName]
            insert_buffer -buffer_cell [lindex $pnr(clock_balance_cells) 0] \
                -load_pins [list [$inst getName]/$input_pin] -buffer_name clock_balance -net_name clock_balance
            set cell [[leaf_driver [[$inst findITerm $input_pin] getNet]] getInst]
            [[$inst findITerm $input_pin] getNet] setSigType CLOCK
        }
        set best ""
        set best_error $offset
        foreach candidate $pnr(clock_balance_cells) {
            $cell swapMaster [[ord::get_db] findMaster $candidate]
            set value [pin_latency [get_pins $pin_name]]
            if {$value eq ""} continue
            if {$best eq "" || abs($value - $median) < abs($best_error)} {
                set best $candidate
                set best_error [expr {$value - $median}]
            }
        }
        # A leaf with a delay cell of its own may also do without it.
        set source_net [[$cell findITerm A] getNet]
        set delay_net  [[$cell findITerm X] getNet]
        set without ""
        if {$old_master ne ""} {
            $cell swapMaster [[ord::get_db] findMaster $old_master]
            set cell_in [pin_latency [get_pins [$cell getName]/A]]
            set leaf_in [pin_latency [get_pins [$inst getName]/$input_pin]]
            if {$cell_in ne "" && $leaf_in ne ""} { set without [expr {$offset + $cell_in - $leaf_in}] }
        }
        if {$without ne "" && abs($without) < abs($best_error)} {
            set load_pin [$inst findITerm $input_pin]
            $load_pin disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $delay_net
            $load_pin connect $source_net
            lappend changed_nets [$source_net getName]
            incr changed
            puts [format "eco: balance %d, leaf %s %+.3f ns: delay cell taken out, %+.3f ns" $round $name $offset $without]
            continue
        }
        if {$best eq "" || ($old_master eq "" && abs($best_error) >= abs($offset)) || $best eq $old_master} {
            if {$old_master eq ""} {
                # The new cell helps no further: it goes again.
                set load_pin [$inst findITerm $input_pin]
                $load_pin disconnect
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $delay_net
                $load_pin connect $source_net
            } else {
                $cell swapMaster [[ord::get_db] findMaster $old_master]
            }
            continue
        }
        $cell swapMaster [[ord::get_db] findMaster $best]
        lappend changed_nets [$source_net getName] [$delay_net getName]
        incr changed
        puts [format "eco: balance %d, leaf %s %+.3f ns: %s -> %s, %+.3f ns" $round $name $offset \
            [expr {$old_master eq "" ? "none" : $old_master}] $best $best_error]
    }
    puts [format "eco: balance %d against the median of %.3f ns: %d leaves changed" $round $median $changed]
    if {!$changed} {
        global_route -end_incremental
        break
    }
    legalize_and_unroute $before $changed_nets
    global_route -end_incremental
    route_details
}

# ----------------------------------------------------------------------------
#  Electrical repair on the new routes
# ----------------------------------------------------------------------------
# The repair above sees no wire on the nets that it changes, and some of
# them came out of routing over the 0.75 ns slew limit, up to 1.26 ns (runs
# G20 and GC8). The block is timed once more on its new global routes,
# repaired with a margin of 10%, since these estimates already carry the
# routes' detours (at 40% the repair resized 2,500 to 3,600 cells), and hold
# is repaired after it, since the resized drivers shorten paths: without
# that the derivative missed hold by 0.09 ns (run GC8).
global_route -start_incremental
estimate_parasitics -global_routing
set before [placement_snapshot]
set held_enables [free_scan_enables]
repair_design -slew_margin 10 -cap_margin 10
hold_scan_enables $held_enables
repair_timing -hold -hold_margin $hold_aim
legalize_and_unroute $before {}
global_route -end_incremental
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
proc repair_antenna_rounds {} {
    for {set round 1} {$round <= 3} {incr round} {
        set antennas [check_antennas]
        puts "eco: round $round, $antennas antenna violations"
        if {!$antennas} break
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
        pad_cells
        detailed_placement
        route_details
    }
}
repair_antenna_rounds

# ----------------------------------------------------------------------------
#  Slew on the routed wires
# ----------------------------------------------------------------------------
# Both repairs above judge estimates. Where the detailed router found more
# nets than tracks, in a spot of repair buffers and logic with 182 nets
# over 25 x 30 um, it led some nets far round: 1.27 mm of wire for pins
# 140 um apart, and 17 nets at over three times their pin spread and
# 300 um. Their loads came out at up to 1.27 ns of slew at the slow corner,
# over the 0.75 ns limit, in the final stage's report and in sign-off alike
# (run SO10, 13 pins on 6 nets). Neither repair saw them: the global routes
# of those nets were short.
#
# So the routed block is extracted at the slow corner, as the final stage
# does, and the driver of each net with a standard-cell pin over its slew
# limit, scan enables switching, takes the largest size of its kind that
# may be used. On the routed extraction of run G20, a buf_16 or clkinv_16
# in place of each driver brought every such pin under 0.60 ns on the same
# wires. The resized cells are legalized with the rest locked, and their
# wires are kept: the incremental global route takes off what no longer
# reaches a pin, and the detailed router joins the rest again (on G20's
# database, 0 violations and 0.344 ns of setup slack). Routing the nets anew
# instead led them back into that spot, where the router stopped with 1 or
# 2 shorts. Where a driver already has the largest size of its kind, the
# electrical repair runs on the routed extraction with no margin, so that
# only the nets over a limit are buffered; their new pieces are routed
# anew (the derivative's run GC20: a bufbuf_16 whose net ran 1.9 mm round a
# crowded spot above an antenna SRAM for pins 300 um apart, 0.90 ns of
# slew at its load). The check repeats, up to pnr(eco_slew_rounds) times.
# A macro or port driver is reported and left.
proc buffer_slow_nets {} {
    set count [llength [[ord::get_db_block] getInsts]]
    repair_design -slew_margin 0 -cap_margin 0
    set added [expr {[llength [[ord::get_db_block] getInsts]] - $count}]
    puts "eco: electrical repair on the routed extraction added $added cells"
    return $added
}

set slew_rounds [expr {[info exists pnr(eco_slew_rounds)] ? $pnr(eco_slew_rounds) : 3}]
for {set round 1} {$round <= $slew_rounds} {incr round} {
    extract_slow $round
    lassign [slew_drivers] pins drivers
    puts "eco: routed slew check $round, $pins cell pins over the limit, [dict size $drivers] drivers"
    if {![dict size $drivers]} break
    set before [placement_snapshot]
    global_route -start_incremental
    set resized [upsize_drivers $drivers]
    set buffered [expr {$resized < [dict size $drivers] ? [buffer_slow_nets] : 0}]
    if {$resized || $buffered} { legalize_resized $before }
    global_route -end_incremental
    if {!$resized && !$buffered} break
    route_details
    repair_antenna_rounds
}

global_connect
check_placement -verbose
check_supplies 1

save_stage $to
