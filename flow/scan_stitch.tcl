# ============================================================================
#  scan_stitch.tcl : eight scan chains ordered by placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $pnr(threads)
read_db [stage_db 6_global_place]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Clock domain of each scan flip-flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through buffers, inverters and clock gates to
# the block pin that drives it.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set next ""
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return ""
}

proc is_scan_flop {inst} { expr {[$inst findITerm SCD] ne "NULL"} }

proc is_falling {inst} { string match *__sdf?tn* [[$inst getMaster] getName] }

set domain [dict create]
set flops  [dict create $pnr(scan_apb_clock) {} $pnr(scan_core_clock) {}]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} {
        error "scan_stitch: [$inst getName] is clocked from '$source'"
    }
    dict set domain [$inst getName] $source
    dict lappend flops $source $inst
}

# ----------------------------------------------------------------------------
#  Synchronizer first stages
# ----------------------------------------------------------------------------
# A flip-flop whose data comes from the other clock domain or from a tie cell
# is the first stage of a synchronizer. Its output may be metastable, so no
# chain ends on it.
proc is_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        if {[string match *conb* [[$driver getMaster] getName]]} { return 1 }
        if {[is_scan_flop $driver]
            && [dict get $::domain [$driver getName]] ne [dict get $::domain [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
#  Chain order
# ----------------------------------------------------------------------------
# A chain runs north through the west half of its stripe and back south
# through the east half, so both ends lie near the scan pins on the south
# edge. Falling-edge flip-flops go first.
proc serpentine {insts} {
    set by_x [lsort -integer -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $insts]
    set half  [expr {[llength $by_x] / 2}]
    set north [lrange $by_x 0 [expr {$half - 1}]]
    set south [lrange $by_x $half end]
    set y_order {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }}}
    set order [concat [lsort -command $y_order $north] [lsort -decreasing -command $y_order $south]]
    concat [lmap inst $order { expr {[is_falling $inst] ? $inst : [continue]} }] \
           [lmap inst $order { expr {[is_falling $inst] ? [continue] : $inst} }]
}

proc clear_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![is_first_stage [lindex $chain $i]]} break
    }
    if {$i < 0} { error "scan_stitch: chain holds only synchronizer stages" }
    if {$i == $last} { return $chain }
    set keep [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $keep
}

set chains [list [serpentine [dict get $flops $pnr(scan_apb_clock)]]]

set core_count [expr {$pnr(scan_chains) - 1}]
set core_flops [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [dict get $flops $pnr(scan_core_clock)]]
set total [llength $core_flops]
for {set c 0} {$c < $core_count} {incr c} {
    set first [expr {$c * $total / $core_count}]
    set last  [expr {($c + 1) * $total / $core_count - 1}]
    lappend chains [serpentine [lrange $core_flops $first $last]]
}

# ----------------------------------------------------------------------------
#  Stitch
# ----------------------------------------------------------------------------
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getName]"]
        $q connect $net
    }
    return $net
}

# The scan outputs are tied low in the netlist. Each is moved onto the last
# flip-flop of its chain, and a tie cell left without loads is removed.
# A net that nothing reads is taken out with its drivers: tie cells, and
# buffers and inverters, whose own input nets are then dropped in turn when
# nothing else reads them.
proc is_repeater {inst} {
    regexp {__(clk)?(buf|inv|bufinv)_[0-9]+$|__bufbuf_[0-9]+$} [[$inst getMaster] getName]
}

proc drop_if_unloaded {net} {
    if {$net eq "NULL"} return
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else return
    }
    set upstream {}
    foreach iterm $drivers {
        set inst [$iterm getInst]
        if {[string match *conb* [[$inst getMaster] getName]]} {
            set others 0
            foreach pin [$inst getITerms] {
                if {$pin ne $iterm && [$pin isOutputSignal] && [$pin getNet] ne "NULL"} { incr others }
            }
            $iterm disconnect
            if {!$others} { odb::dbInst_destroy $inst; incr ::dropped_cells }
        } elseif {[is_repeater $inst]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend upstream [[$input getNet] getName] }
            odb::dbInst_destroy $inst
            incr ::dropped_cells
        }
    }
    odb::dbNet_destroy $net
    foreach name $upstream {
        drop_if_unloaded [[ord::get_db_block] findNet $name]
    }
}
set dropped_cells 0

set report {}
for {set c 0} {$c < [llength $chains]} {incr c} {
    set chain [clear_end [lindex $chains $c]]
    set previous [port_net "$pnr(scan_in_port)\[$c\]"]
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $inst]
    }
    set out [[ord::get_db_block] findBTerm "$pnr(scan_out_port)\[$c\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    drop_if_unloaded $old
    lappend report [format "chain %d  %-8s %5d flip-flops  first %s  last %s" $c \
        [expr {$c == 0 ? $pnr(scan_apb_clock) : $pnr(scan_core_clock)}] [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

drop_if_unloaded [$block findNet scan_data_tie_lo]

# Placement buffered the tie net of the scan-data pins, which fed all of
# them until the stitch, and the ports' old drivers stay behind too: in the
# first layouts 819 buffers and inverters drove nothing after the stitch,
# 614 of them below the scan-data tie cell, whose constant nets the flow's
# timer does not time while sign-off's electrical check judges their slew.
# Every buffer or inverter that drives nothing is taken out, with the tree
# above it.
set leaves {}
foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    set output "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        lappend leaves [$inst getName]
    }
}
foreach name $leaves {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {[$output getNet] ne "NULL"} {
        drop_if_unloaded [$output getNet]
    } else {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr dropped_cells
        if {$input ne "NULL"} { drop_if_unloaded $input }
    }
}
puts "scan_stitch: $dropped_cells cells that drove nothing removed"

# ----------------------------------------------------------------------------
#  Balance
# ----------------------------------------------------------------------------
set lengths [lmap chain [lrange $chains 1 end] { llength $chain }]
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > $pnr(scan_balance) * $longest} {
    error "scan_stitch: core chains run from $shortest to $longest flip-flops"
}

file mkdir [file join $pnr(out) reports]
set handle [open [file join $pnr(out) reports scan_chains.rpt] w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]

save_stage 7_scan_stitch
