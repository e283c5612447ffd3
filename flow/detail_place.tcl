# ============================================================================
#  detail_place.tcl : repair, legalization and placed timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $pnr(threads)
load_stage 7_scan_stitch

set block [ord::get_db_block]
set_routing_layers -signal $pnr(signal_layers) -clock $pnr(clock_layers)

# ----------------------------------------------------------------------------
#  Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
#  Scan enable tree
# ----------------------------------------------------------------------------
# The scan enable is held constant in the functional constraints, so repair
# need not buffer it. Where it still drives more than scan_enable_fanout
# loads, it gets its own tree here: its loads are taken in columns of
# scan_enable_column, split into groups, and each group is fed by a buffer at
# its centre, level by level up to the pin.
proc buffer_by_place {net master fanout level} {
    set block [ord::get_db_block]
    set width [expr {round($::pnr(scan_enable_column) * [$block getDbUnitsPerMicron])}]
    set keyed {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend keyed [list [expr {$x / $width}] $y $iterm]
    }
    if {[llength $keyed] <= $fanout} { return 0 }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set loads [lmap entry $keyed { lindex $entry 2 }]
    set added 0
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set group [lrange $loads $first [expr {$first + $fanout - 1}]]
        set name "scan_en_buffer_${level}_$added"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "scan_en_branch_${level}_$added"]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $branch
        [$buffer findITerm A] connect $net
        incr added
    }
    return $added
}

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster $pnr(scan_enable_buffer)]
for {set level 0} {[buffer_by_place $scan_enable $buffer_master $pnr(scan_enable_fanout) $level]} {incr level} {}

# ----------------------------------------------------------------------------
#  Legalization
# ----------------------------------------------------------------------------
# conb_1 abutting some cells breaks npc.2, so it gets a site of room each side.
set_placement_padding -masters $pnr(scan_tie_master) -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
check_supplies 1
check_macros

# ----------------------------------------------------------------------------
#  Placed timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints

set reports [file join $pnr(out) reports]
file mkdir $reports
report_worst_slack -max -digits 3
report_tns -digits 3
set setup_report [file join $reports 8_detail_place_setup.rpt]
report_worst_slack -max -digits 3 > $setup_report
report_tns -digits 3 >> $setup_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3 >> $setup_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 >> $setup_report

# ----------------------------------------------------------------------------
#  Summary
# ----------------------------------------------------------------------------
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die  [$block getDieArea]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu) - $pnr(keepout_size) ** 2}]
set summary [list \
    [format "die_um            %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
    [format "core_um           %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
    [format "cells             %d" [llength [$block getInsts]]] \
    [format "cell_area_um2     %.0f" $cell_area] \
    [format "macro_area_um2    %.0f" $macro_area] \
    [format "utilization       %.4f" [expr {($cell_area + $macro_area) / $core_area}]] \
    [format "setup_wns_ns      %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]] \
]
set handle [open [file join $reports 8_detail_place_summary.rpt] w]
puts $handle [join $summary "\n"]
close $handle
puts [join $summary "\n"]

save_stage 8_detail_place
