# ============================================================================
#  detail_place.tcl : repair, legalization and placed timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] margins.tcl]
set_thread_count $pnr(threads)
load_stage 7_scan_stitch

set block [ord::get_db_block]
set_routing_layers -signal $pnr(signal_layers) -clock $pnr(clock_layers)

# ----------------------------------------------------------------------------
#  Trees by place
# ----------------------------------------------------------------------------
# The loads of a net are split in halves across the longer side of their
# bounding box until no group holds more than fanout, and each group is fed
# by a buffer at its centre. The buffers are grouped the same way, level by
# level up to the driver.
# A span limit (width plus height, in database units) splits sparse groups
# further; 0 sets none.
proc split_by_place {entries fanout {span 0}} {
    set xs [lmap entry $entries { lindex $entry 0 }]
    set ys [lmap entry $entries { lindex $entry 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $entries] <= $fanout && ($span == 0 || $width + $height <= $span || [llength $entries] == 1)} {
        return [list $entries]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
           [split_by_place [lrange $sorted $half end] $fanout $span]
}

proc buffer_by_place {net master fanout prefix level {span 0}} {
    set block [ord::get_db_block]
    set entries {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend entries [list $x $y $iterm]
    }
    if {[llength $entries] <= $fanout} { return 0 }
    set added 0
    foreach group [split_by_place $entries $fanout $span] {
        set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${level}_$added"]
        set branch [odb::dbNet_create $block "${prefix}_branch_${level}_$added"]
        set x 0
        set y 0
        foreach entry $group {
            lassign $entry ix iy iterm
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

# Levels above the leaves may take another master and fanout, and the
# leaves a span limit in microns.
proc build_tree {net master fanout prefix {trunk_master ""} {trunk_fanout 0} {leaf_span 0}} {
    set buffers 0
    set level 0
    set span [expr {round($leaf_span * [[ord::get_db_block] getDbUnitsPerMicron])}]
    while {[set added [buffer_by_place $net $master $fanout $prefix $level $span]]} {
        incr buffers $added
        incr level
        set span 0
        if {$trunk_master ne ""} {
            set master $trunk_master
            set fanout $trunk_fanout
        }
    }
    return $buffers
}

# ----------------------------------------------------------------------------
#  Reset trees
# ----------------------------------------------------------------------------
# Timing-driven placement leaves the reset loads on long chains of buffers
# and inverters, which repair keeps for as long as recovery passes (forty
# stages deep, most of the cycle). Every buffer and inverter below a reset
# driver is taken out. The loads that saw an odd number of inverters hang on
# one new inverter at the driver, and both nets get a tree by place that
# repair then sizes.
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?buf_[0-9]+$|__bufbuf_[0-9]+$} $master]} { return buffer }
    if {[regexp {__(clk)?inv_[0-9]+$|__bufinv_[0-9]+$} $master]} { return inverter }
    return ""
}

proc reset_root {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [repeater_kind $driver] eq ""} { return $net }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Loads below a net through its repeaters, each with its count of inversions
# modulo 2. The repeaters and their nets are destroyed on the way.
proc strip_repeaters {net parity} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        set output "NULL"
        if {$kind ne ""} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} { set output [$pin getNet] }
            }
        }
        if {$kind eq "" || $output eq "NULL" || [llength [$output getBTerms]]} {
            lappend leaves [list $iterm $parity]
            continue
        }
        lappend leaves {*}[strip_repeaters $output [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    return $leaves
}

# Clock gates open during reset, so the reset also reaches their enables,
# which are timed against the early clock at the gate. A load within two
# gates of an enable is moved back onto its tree's root after the tree is
# built.
proc feeds_clock_gate {iterm {depth 2}} {
    if {$depth == 0} { return 0 }
    foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            if {[[$load getMTerm] getName] eq "GATE"} { return 1 }
            if {[[$load getInst] findITerm CLK] eq "NULL" && [feeds_clock_gate $load [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}

set reset_roots [dict create]
foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict incr reset_roots [[reset_root [$iterm getNet]] getName]
    }
}

set reset_master   [[ord::get_db] findMaster $pnr(reset_buffer)]
set inverter_master [[ord::get_db] findMaster $pnr(reset_inverter)]
set reset_trees {}
set tree 0
dict for {name count} $reset_roots {
    if {$count <= $pnr(reset_fanout)} continue
    set root [$block findNet $name]
    set leaves [strip_repeaters $root 0]
    set nets [list $root]
    if {[llength [lsearch -all -index 1 $leaves 1]]} {
        set inverter [odb::dbInst_create $block $inverter_master reset_tree_${tree}_inverter]
        set inverted [odb::dbNet_create $block reset_tree_${tree}_inverted]
        [$inverter findITerm A] connect $root
        [$inverter findITerm Y] connect $inverted
        set driver [lindex [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver ne ""} {
            $inverter setLocation {*}[[$driver getInst] getLocation]
        } else {
            set box [[lindex [$root getBTerms] 0] getBBox]
            $inverter setLocation [$box xMin] [$box yMin]
        }
        $inverter setPlacementStatus PLACED
        lappend nets $inverted
    }
    set gate_loads {}
    foreach leaf $leaves {
        lassign $leaf iterm parity
        set net [lindex $nets $parity]
        $iterm disconnect
        $iterm connect $net
        if {[feeds_clock_gate $iterm]} { lappend gate_loads [list $iterm $net] }
    }
    # The inverter stays on the root, or the inverted tree and the clock
    # gate enables on its root would hang below the levels of the first tree.
    if {[llength $nets] > 1} { [$inverter findITerm A] disconnect }
    set added 0
    foreach net $nets {
        incr added [build_tree $net $reset_master $pnr(reset_fanout) reset_tree_${tree}_[llength $reset_trees]]
        lappend reset_trees $net
    }
    if {[llength $nets] > 1} { [$inverter findITerm A] connect $root }
    foreach entry $gate_loads {
        lassign $entry iterm net
        $iterm disconnect
        $iterm connect $net
    }
    puts "detail_place: reset $name, $count pins, [llength $leaves] loads, $added buffers placed,\
        [llength $gate_loads] clock gate enables on the roots"
    incr tree
}

# ----------------------------------------------------------------------------
#  Scan enable trees
# ----------------------------------------------------------------------------
# The scan enables are held constant in the functional constraints, so
# placement buffers them as it finds them and repair never sizes them. The
# repeaters are taken out, and each tree is built by place, with strong
# buffers of small fanout above the leaves, sized by repair with the
# enables free, and held like the reset trees.
# With one buffer size throughout, the upper levels reached 1.75 ns of slew,
# and leaves split by count alone spanned up to 1.4 mm where the registers
# are sparse.
set buffer_master [[ord::get_db] findMaster $pnr(scan_enable_buffer)]
set trunk_master  [[ord::get_db] findMaster $pnr(scan_enable_trunk_buffer)]
set scan_trees {}
foreach port $pnr(scan_enable_ports) {
    set net [[$block findBTerm $port] getNet]
    set leaves [strip_repeaters $net 0]
    if {[llength [lsearch -all -index 1 $leaves 1]]} {
        error "detail_place: $port reaches some loads through an odd number of inverters"
    }
    foreach leaf $leaves {
        set iterm [lindex $leaf 0]
        $iterm disconnect
        $iterm connect $net
    }
    set added [build_tree $net $buffer_master $pnr(scan_enable_fanout) $port \
        $trunk_master $pnr(scan_enable_trunk_fanout) $pnr(scan_enable_span)]
    if {!$added} continue

    # One buffer at the port drives the top of the tree. Its net and the
    # buffer take different names, or the netlist readers of sign-off stop.
    set buffer [odb::dbInst_create $block $trunk_master ${port}_port]
    set branch [odb::dbNet_create $block ${port}_port_out]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $branch }
    }
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $net
    set box [[$block findBTerm $port] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "detail_place: $port, [expr {$added + 1}] buffers placed"
    lappend scan_trees $net
}

# ----------------------------------------------------------------------------
#  Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set held_enables [free_scan_enables]
repair_design
hold_scan_enables $held_enables

# Repair has now sized the reset trees. They are held from here on, since
# setup repair would otherwise string their buffers into chains again for
# as long as recovery passes. Hold repair cannot pad them either, so a
# removal miss on a reset pin must be mended in the tree itself.
proc hold_tree {net} {
    $net setDoNotTouch 1
    set held 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [repeater_kind [$iterm getInst]] eq ""} continue
        set inst [$iterm getInst]
        $inst setDoNotTouch 1
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { incr held [hold_tree [$pin getNet]] }
        }
    }
    return $held
}
foreach root [concat $reset_trees $scan_trees] {
    puts "detail_place: [hold_tree $root] nets of [$root getName] held"
}

# ----------------------------------------------------------------------------
#  Timing repair
# ----------------------------------------------------------------------------
# One call can stop short of the margin: on the first gated netlist it
# ended at +0.77 ns against 1.00, held by a clock gate's enable that it could
# not mend, and a second call from there reached +1.04. Up to two more calls
# are made while the placed slack is under the margin.
repair_timing -setup -setup_margin $margin(place)
for {set round 1} {$round <= 2 && [sta::worst_slack_cmd max] < $margin(place) * 1e-9} {incr round} {
    puts "detail_place: worst slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns under the margin, repair again"
    repair_timing -setup -setup_margin $margin(place)
}

# ----------------------------------------------------------------------------
#  Legalization
# ----------------------------------------------------------------------------
# Cells that break npc.2 when they abut get room beside them.
pad_cells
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
