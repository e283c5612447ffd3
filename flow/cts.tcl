# ============================================================================
#  cts.tcl : clock trees, SRAM clock balance and repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] margins.tcl]
set_thread_count $pnr(threads)

# ----------------------------------------------------------------------------
#  Design at the slow and fast corners
# ----------------------------------------------------------------------------
read_db [stage_db 8_detail_place]
define_corners slow fast
foreach lib $pnr(libs) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {ss_100C_1v60 ff_n40C_1v95} $lib]
}
read_constraints
set_routing_layers -signal $pnr(signal_layers) -clock $pnr(clock_layers)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Registers served by each SRAM clock pin
# ----------------------------------------------------------------------------
# Port 1 is timed against the registers that capture its read data half a
# cycle after the falling edge. Port 0 is timed against the registers that
# drive its address, data and controls, and any that capture its read data.
proc register_names {cells} {
    set names {}
    foreach cell $cells {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst findITerm CLK] ne "NULL"} { lappend names [$inst getName] }
    }
    lsort -unique $names
}

set sram_ports {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach port {0 1} {
        set cells [get_fanout -from [get_pins -quiet $name/dout$port*] -endpoints_only -only_cells]
        if {$port == 0} {
            lappend cells {*}[get_fanin -startpoints_only -only_cells \
                -to [get_pins -quiet [list $name/addr0* $name/din0* $name/wmask0* $name/web0 $name/csb0]]]
        }
        dict set sram_ports "$name/clk$port" [register_names $cells]
    }
}

# ----------------------------------------------------------------------------
#  Port buffers
# ----------------------------------------------------------------------------
# Placement leaves the ports unbuffered. A long wire from an input pin to a
# gate then breaks the antenna rule at sign-off although the router's own
# check passes it, so every switching port gets a buffer at its pin unless
# one is there already. Inputs held by case analysis are skipped by
# buffer_ports and get theirs from insert_buffer.
proc port_is_buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return 1 }
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    expr {[llength $cells] == 1 && [regexp {__(clk)?buf_} [lindex $cells 0]]}
}

set open_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $pnr(clock_ports)} continue
    if {![port_is_buffered $bterm]} { incr open_ports }
}
if {$open_ports} {
    buffer_ports -inputs -outputs
    foreach port $pnr(scan_enable_ports) {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && ![port_is_buffered $bterm] && [llength [[$bterm getNet] getITerms]]
            && ![[$bterm getNet] isDoNotTouch]} {
            insert_buffer -net [[$bterm getNet] getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
                -buffer_name ${port}_port -net_name ${port}_port
        }
    }
    pad_cells
    detailed_placement
    puts "cts: $open_ports ports had no buffer"
}

# Timing repair removes the buffers that it finds on a path, port buffers
# among them: in run T13 a reset port met its synchronizer with no buffer between,
# which sign-off's electrical check fails. Each input port's buffer and the
# net to it are held from here on.
set held_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}
        || [$bterm getName] in $pnr(clock_ports)} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![port_is_buffered $bterm]} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
    incr held_ports
}
puts "cts: $held_ports input port buffers held"

# ----------------------------------------------------------------------------
#  Clock gates split by place
# ----------------------------------------------------------------------------
# A clock gate clocks its registers wherever placement put them: in release
# 1.3 (run G30) the estimator's gates clocked registers up to 1,000 um
# apart, the tree builder grew a tree of three levels under each such gate,
# and their registers were the latest of the block, 0.32 ns after the mean.
# Each gate whose registers span more than pnr(clock_gate_reach) (um, width
# plus height) is copied, one copy for each group of its registers within
# that span, placed amid the group, with the same inputs, before the tree is
# built. Gates that clock other gates (the lanes', the covariance unit's
# and the finger table's own) take pnr(clock_gate_of_gates_reach) in place
# of that span, and 0 leaves them in place. A lane's registers lie on both
# sides of the core (its code generator by the code tracker in the west,
# its datapath by the estimator in the east), so its gate heads a branch
# across the core, with inferred gates under it, and the tree builder
# balances every other branch against the latest of these.
proc gate_loads {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { return {} }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Groups of points {iterm x y} whose bounding box spans at most reach (dbu,
# width plus height): a group over it is cut across its longer side, at its
# widest gap if that is over half the reach, else at its median.
proc load_groups {points reach} {
    set xs [lmap p $points { lindex $p 1 }]
    set ys [lmap p $points { lindex $p 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] < 2 || $width + $height <= $reach} { return [list $points] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set cut [expr {[llength $sorted] / 2}]
    set widest 0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$gap > $widest} { set widest $gap; set widest_at $i }
    }
    if {$widest > $reach / 2} { set cut $widest_at }
    concat [load_groups [lrange $sorted 0 [expr {$cut - 1}]] $reach] \
           [load_groups [lrange $sorted $cut end] $reach]
}

set reach       [expr {round($pnr(clock_gate_reach) * $dbu)}]
set gates_reach [expr {round($pnr(clock_gate_of_gates_reach) * $dbu)}]
set split_gates 0
set gate_copies 0
foreach gate [expr {$reach > 0 || $gates_reach > 0 ? [$block getInsts] : {}}] {
    if {![regexp {__s?dlclkp_} [[$gate getMaster] getName]]} continue
    set loads [gate_loads $gate]
    set gate_reach $reach
    foreach iterm $loads {
        if {[[$iterm getInst] findITerm GCLK] ne "NULL"} { set gate_reach $gates_reach }
    }
    if {$gate_reach <= 0} continue
    set points {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { set points {}; break }
        set box [$inst getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $points]} continue
    set groups [load_groups $points $gate_reach]
    if {[llength $groups] < 2} continue
    # The largest group stays on the gate itself.
    set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups]
    set index 0
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap p $group { lindex $p 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap p $group { lindex $p 2 }]] / double([llength $group]))}]
        if {$index == 0} {
            set target $gate
        } else {
            set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
            set net [odb::dbNet_create $block "[$gate getName]_split${index}_gclk"]
            $net setSigType CLOCK
            foreach iterm [$gate getITerms] {
                set input_net [$iterm getNet]
                if {![$iterm isInputSignal] || $input_net eq "NULL"} continue
                # The scan-enable tree is held since placement; each net is
                # released for the new pin alone.
                set was_held [$input_net isDoNotTouch]
                $input_net setDoNotTouch 0
                [$target findITerm [[$iterm getMTerm] getName]] connect $input_net
                $input_net setDoNotTouch $was_held
            }
            [$target findITerm GCLK] connect $net
            foreach point $group {
                set load [lindex $point 0]
                $load disconnect
                $load connect $net
            }
            incr gate_copies
        }
        $target setLocation $x $y
        $target setPlacementStatus PLACED
        incr index
    }
    incr split_gates
}
if {$gate_copies} {
    pad_cells
    detailed_placement
}
puts "cts: $split_gates clock gates split into $gate_copies more, registers within $pnr(clock_gate_reach) um (gates of gates $pnr(clock_gate_of_gates_reach) um)"

# ----------------------------------------------------------------------------
#  Clock trees
# ----------------------------------------------------------------------------
set clock_cells {}
set handle [open [file join $pnr(root) flow tech clock_cells.txt]]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend clock_cells $line }
}
close $handle
# Sizes 1 and 2 are left out: the first trees used them above the leaves,
# whose inputs then saw 150 ps at the typical corner.
set tree_cells [lsearch -all -inline -regexp $clock_cells {__clk(buf|inv)_(4|8|16)$}]

# Skew is bounded explicitly, because the tree builder otherwise trades it
# for data-path slack. The builder's non-default rules are left off, since
# repair after the tree stops on them (ODB-0445); the trunk rule is given
# after that repair, below.
pad_cells
clock_tree_synthesis \
    -buf_list  $tree_cells \
    -root_buf  sky130_fd_sc_hd__clkbuf_16 \
    -max_skew  $pnr(cts_max_skew) \
    -max_slew  $pnr(cts_max_slew) \
    {*}$pnr(cts_clusters) \
    -apply_ndr none

# A clock of a few registers can be left without a tree, which sign-off
# refuses. Such a clock gets one buffer at its port.
foreach clock_port $pnr(clock_ports) {
    set net [[$block findBTerm $clock_port] getNet]
    set tree_driven 0
    foreach iterm [$net getITerms] {
        if {[string match *__clk* [[[$iterm getInst] getMaster] getName]]} { set tree_driven 1 }
    }
    if {!$tree_driven} {
        insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
            -buffer_name ${clock_port}_root -net_name ${clock_port}_root
        puts "cts: $clock_port had no tree, root buffer inserted"
    }
}

# ----------------------------------------------------------------------------
#  Clock root chain
# ----------------------------------------------------------------------------
# From the south pin the tree builder leads the core clock to the first
# branch of its tree, near the middle of the core, through a chain of cells
# that each drive the next alone: a clkbuf_16 and three clkinv_4 or
# clkinv_8 over 1.4 to 1.7 mm, round the SRAM in front of the pin, about
# 1.3 ns that every register shares. The chain is rebuilt along the same
# way (through its cells' places) with one cell of sky130_fd_sc_hd__clkbuf_16
# for each pnr(clock_root_stage) um, the last a clkinv_16 where the chain
# inverted, and the same branch net at its end. The skew is unchanged and
# the mean insertion delay falls by what the rebuilt chain saves; 0 keeps
# the builder's chain.
proc clock_root_chain {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set chain {}
    for {set depth 0} {$depth < 32} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {__clk(buf|inv)_\d+$} [[$inst getMaster] getName]]} break
        lappend chain $inst
        set out ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
        }
        if {$out eq "" || $out eq "NULL"} break
        set net $out
    }
    return $chain
}

proc rebuild_clock_root {port stage_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set chain [clock_root_chain $port]
    if {[llength $chain] < 2} { return "kept, [llength $chain] cell" }
    set inversions 0
    foreach inst $chain {
        if {[string match *clkinv* [[$inst getMaster] getName]]} { incr inversions }
    }
    set bterm    [$block findBTerm $port]
    set port_net [$bterm getNet]
    set branch   ""
    foreach iterm [[lindex $chain end] getITerms] {
        if {[$iterm isOutputSignal]} { set branch [$iterm getNet] }
    }
    # The way: from the pin through each cell of the chain.
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set points [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    foreach inst $chain { lappend points [$inst getLocation] }
    set length 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set count [expr {max(1, int(ceil(double($length) / ($stage_um * $dbu))))}]
    if {$count >= [llength $chain]} { return "kept, [llength $chain] cells over [expr {$length / $dbu}] um" }
    # Places at equal steps along the way, the last at the chain's end.
    set places {}
    for {set i 1} {$i <= $count} {incr i} {
        set target [expr {$i == 1 ? 0.0 : double($length) * ($i - 1) / ($count - 1)}]
        if {$count == 1} { set target $length }
        set walked 0.0
        set place [lindex $points end]
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$step > 0 && $walked + $step >= $target} {
                set f [expr {($target - $walked) / $step}]
                set place [list [expr {round([lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0]))}] \
                                [expr {round([lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1]))}]]
                break
            }
            set walked [expr {$walked + $step}]
        }
        lappend places $place
    }
    set old_nets {}
    foreach inst [lrange $chain 0 end-1] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
        }
    }
    set old [llength $chain]
    foreach inst $chain { odb::dbInst_destroy $inst }
    foreach net $old_nets { odb::dbNet_destroy $net }
    set input $port_net
    for {set i 1} {$i <= $count} {incr i} {
        set master [expr {$i == $count && $inversions % 2 ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_chain_$i]
        # A net named as a cell breaks its extraction: SPEF maps the names of
        # nets and cells alike, and sign-off found the nodes of such nets
        # open (run SO18).
        if {$i == $count} {
            set output $branch
        } else {
            set output [odb::dbNet_create $block ${port}_chain_${i}_net]
            $output setSigType CLOCK
        }
        [$cell findITerm A] connect $input
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $output }
        }
        $cell setLocation {*}[lindex $places [expr {$i - 1}]]
        $cell setPlacementStatus PLACED
        set input $output
    }
    return "$old cells replaced by $count over [expr {$length / $dbu}] um"
}

if {$pnr(clock_root_stage) > 0} {
    foreach clock_port $pnr(clock_ports) {
        puts "cts: $clock_port root chain [rebuild_clock_root $clock_port $pnr(clock_root_stage)]"
    }
    pad_cells
    detailed_placement
}

# ----------------------------------------------------------------------------
#  SRAM clock pins beside their registers' leaves
# ----------------------------------------------------------------------------
# The tree builder clocks the SRAMs on a branch of their own, away from the
# capture registers, and the half-cycle read loses whatever skew results.
# Each SRAM clock pin gets a buffer of its own, a copy of the leaf buffer
# that clocks most of its registers, placed beside it and fed from its
# input, so that it sees the same latency. Hung on the leaf net itself, the
# SRAM pins took the leaves to 360 ps at the typical corner, and a buffer
# placed at the pin slowed the net that feeds the leaves.
proc clock_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {__(clk)?(buf|inv|dlybuf)} $master -> - kind]} break
        if {[string match *inv* $master]} { incr inversions }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    list [$net getName] [expr {$inversions % 2}]
}

proc gate_of_branch {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} { return $inst }
        if {![regexp {__(clk)?(buf|inv|dlybuf)} [[$inst getMaster] getName]]} { return "" }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc remove_if_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq ""} return
        if {![string match *__clk* [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

set moved 0
dict for {pin_name registers} $sram_ports {
    lassign [split $pin_name /] sram_name pin
    set iterm [[$block findInst $sram_name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || ![llength $registers]} continue

    set counts {}
    foreach register $registers {
        set clock_net [[[$block findInst $register] findITerm CLK] getNet]
        if {$clock_net ne "NULL"} { dict incr counts [$clock_net getName] }
    }
    set best ""
    set most 0
    dict for {net_name count} $counts {
        if {$count > $most} { set best $net_name; set most $count }
    }
    if {$best eq "" || $best eq [$old_net getName]} continue

    set leaf_net [$block findNet $best]
    # Registers behind a clock gate: the SRAM, which is clocked every cycle,
    # takes the gate's own clock net instead, which arrives about one tree
    # level earlier than the registers.
    set gate [gate_of_branch $leaf_net]
    if {$gate ne ""} {
        set leaf_net [[$gate findITerm CLK] getNet]
        set best [$leaf_net getName]
    }
    if {$best eq [$old_net getName]} continue
    if {[clock_root $leaf_net] ne [clock_root $old_net]} {
        puts "cts: $pin_name kept, its registers' leaf $best carries another clock"
        continue
    }
    set leaf_buffer ""
    foreach leaf_iterm [$leaf_net getITerms] {
        if {[$leaf_iterm isOutputSignal]} { set leaf_buffer [$leaf_iterm getInst] }
    }
    if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} {
        puts "cts: $pin_name kept, the leaf $best has no buffer"
        continue
    }
    set label [string map [list \\ "" . _ \[ _ \] _] $sram_name]_$pin
    # A far pin gets a repeater at the pin, so that the long wire ends on a
    # buffer input and the SRAM sees a sharp edge, and the buffer beside the
    # leaf drives that wire in a strong clock buffer.
    lassign [$leaf_buffer getLocation] bx by
    set pin_box [$iterm getBBox]
    set far [expr {abs([$pin_box xMin] - $bx) + abs([$pin_box yMin] - $by) > $pnr(sram_clock_reach) * $dbu}]
    set buffer_master [expr {$far ? [[ord::get_db] findMaster $pnr(sram_clock_driver)] : [$leaf_buffer getMaster]}]
    set buffer [odb::dbInst_create $block $buffer_master ${label}_buffer]
    set net    [odb::dbNet_create $block ${label}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isOutputSignal]} { $buffer_iterm connect $net }
    }
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED

    if {$far} {
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $pnr(sram_clock_repeater)] ${label}_repeater]
        set pin_net  [odb::dbNet_create $block ${label}_pin]
        $pin_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $pin_net
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $pin_net
        $repeater setLocation [$pin_box xMin] [$pin_box yMin]
        $repeater setPlacementStatus PLACED
    }
    remove_if_unloaded $old_net
    incr moved
    puts "cts: $pin_name beside $best with $most of [llength $registers] registers"
}
puts "cts: $moved SRAM clock pins buffered beside register leaves"

# ----------------------------------------------------------------------------
#  Scan-enable leaves of moved clock gates
# ----------------------------------------------------------------------------
# The tree builder moves clock gates towards their registers, by up to
# 1.5 mm in run T13, away from the scan-enable leaf that placement gave
# them; their test-enable pins then saw 1.48 ns of slew at the slow corner
# in sign-off's electrical check. A load further than the leaf span from
# its leaf buffer is moved to the nearest leaf buffer of the same tree.
proc scan_enable_leaves {net} {
    set leaves {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set output [$inst findITerm X]
        if {[regexp {__buf_[0-9]+$} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend leaves {*}[scan_enable_leaves [$output getNet]]
        } else {
            incr loads
        }
    }
    if {$loads} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend leaves [list [$iterm getInst] $net] }
        }
    }
    return $leaves
}

set reach [expr {$pnr(scan_enable_span) * $dbu}]
set reconnected 0
foreach port $pnr(scan_enable_ports) {
    set leaves [scan_enable_leaves [[$block findBTerm $port] getNet]]
    foreach leaf $leaves {
        lassign $leaf buffer net
        lassign [$buffer getLocation] bx by
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $bx) + abs($y - $by) <= $reach} continue
            set best ""
            set best_distance 0
            foreach other $leaves {
                lassign [[lindex $other 0] getLocation] ox oy
                set distance [expr {abs($x - $ox) + abs($y - $oy)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [lindex $other 1]
                    set best_distance $distance
                }
            }
            if {$best eq $net} continue
            # The tree's nets are held since placement; each is released
            # for the move alone.
            set held_nets [lmap held [list $net $best] { expr {[$held isDoNotTouch] ? $held : [continue]} }]
            foreach held $held_nets { $held setDoNotTouch 0 }
            $iterm disconnect
            $iterm connect $best
            foreach held $held_nets { $held setDoNotTouch 1 }
            incr reconnected
            puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to\
                [$best getName], [expr {$best_distance / $dbu}] um from its buffer"
        }
    }
}
puts "cts: $reconnected scan-enable loads moved to a nearer leaf"

# ----------------------------------------------------------------------------
#  Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------
repair_clock_nets
repair_design
repair_timing -setup -setup_margin $margin(cts)
repair_timing -hold -hold_margin $margin(hold)

detailed_placement
check_placement -verbose
global_connect
check_supplies 1
check_macros

# ----------------------------------------------------------------------------
#  Trunk spacing
# ----------------------------------------------------------------------------
# Routed trunk nets carried 0.8 to 3 times their estimated wire capacitance,
# most where the signal wiring is dense, and the tree's latency grew by up
# to 0.46 ns in some units and not in others. Trunk nets, those that drive
# only clock buffers and inverters, are routed at twice the spacing, which
# shortened the latest branches by 0.3 ns in the first gated layouts. The
# nets at registers keep the default rule, for room at the pins.
set trunk_nets 0
if {$pnr(clock_trunk_spacing) > 1} {
    create_ndr -name clock_trunk -spacing *$pnr(clock_trunk_spacing)
}
foreach net [expr {$pnr(clock_trunk_spacing) > 1 ? [$block getNets] : {}}] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set trunk 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {__clk(buf|inv)_} [$master getName]]} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets at $pnr(clock_trunk_spacing) times the spacing"

# ----------------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------------
# Endpoints were checked at placement. An input without loads, which the
# timer counts as an open endpoint once its delay refers to a tree pin, is
# not a fault here.
estimate_parasitics -placement
if {![check_setup -verbose -no_clock -generated_clocks]} {
    error "cts: clocks left open after the tree"
}

set reports [file join $pnr(out) reports]
file mkdir $reports
set setup_report [file join $reports 9_cts_setup.rpt]
report_worst_slack -max -digits 3 > $setup_report
report_tns -digits 3 >> $setup_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3 >> $setup_report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 >> $setup_report

set hold_report [file join $reports 9_cts_hold.rpt]
report_worst_slack -min -digits 3 > $hold_report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3 >> $hold_report

report_clock_skew -digits 3 > [file join $reports 9_cts_skew.rpt]
report_clock_latency -digits 3 >> [file join $reports 9_cts_skew.rpt]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage 9_cts
