# ============================================================================
#  macros.tcl : SRAM placement along the data flow
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $pnr(threads)
read_db [stage_db 2_scan_swap]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} { expr {double($value) / $::dbu} }

set core_xmin [um [$core xMin]]
set core_ymin [um [$core yMin]]
set core_xmax [um [$core xMax]]
set core_ymax [um [$core yMax]]
set core_ymid [expr {($core_ymin + $core_ymax) / 2.0}]

# ----------------------------------------------------------------------------
#  Macros by master
# ----------------------------------------------------------------------------
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set antenna  [instances_of $pnr(antenna_master)]
set decision [instances_of $pnr(decision_master)]
if {[llength $antenna] != 4 || [llength $decision] != 2} {
    error "macros: expected 4 antenna and 2 decision buffers, found [llength $antenna] and [llength $decision]"
}

# ----------------------------------------------------------------------------
#  Antenna rows from shared drivers
# ----------------------------------------------------------------------------
# The two banks of one antenna are written from the same chip registers, so
# the pair that shares the most input drivers forms one row.
proc input_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend drivers [[$other getInst] getName] }
        }
    }
    return [lsort -unique $drivers]
}

proc shared {a b} {
    set count 0
    foreach name $a { if {[lsearch -sorted $b $name] >= 0} { incr count } }
    return $count
}

set drivers [lmap inst $antenna { input_drivers $inst }]
set best -1
foreach partner {1 2 3} {
    set rest [lsearch -all -inline -not [list 1 2 3] $partner]
    set score [expr {[shared [lindex $drivers 0] [lindex $drivers $partner]]
                     + [shared [lindex $drivers [lindex $rest 0]] [lindex $drivers [lindex $rest 1]]]}]
    if {$score > $best} {
        set best  $score
        set lower [list [lindex $antenna 0] [lindex $antenna $partner]]
        set upper [lmap i $rest { lindex $antenna $i }]
    }
}

# ----------------------------------------------------------------------------
#  Grid snapping
# ----------------------------------------------------------------------------
proc snap_x {x direction} {
    set sites [expr {($x - $::core_xmin) / $::pnr(site_width)}]
    set sites [expr {$direction < 0 ? floor($sites + 1e-6) : ceil($sites - 1e-6)}]
    expr {$::core_xmin + $sites * $::pnr(site_width)}
}

# A macro moves away from the channel that it faces until its top edge lies
# top_edge_offset above a multiple of top_edge_pitch. Rows are cut around it,
# so it needs no row alignment.
proc snap_y {y height direction} {
    set pitch  $::pnr(top_edge_pitch)
    set offset $::pnr(top_edge_offset)
    set lines  [expr {($y + $height - $offset) / $pitch}]
    set lines  [expr {$direction < 0 ? floor($lines + 1e-6) : ceil($lines - 1e-6)}]
    set top    [expr {$lines * $pitch + $offset}]
    expr {round(($top - $height) * $::dbu) / double($::dbu)}
}

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-40s %-4s at (%8.2f, %8.2f)" [$inst getName] $orient $x $y]
}

# ----------------------------------------------------------------------------
#  Antenna buffers
# ----------------------------------------------------------------------------
# Lower row as drawn and upper row mirrored about x, so that every read port
# (port 1, north edge as drawn) faces the central channel.
set master   [[lindex $antenna 0] getMaster]
set a_width  [um [$master getWidth]]
set a_height [um [$master getHeight]]

set west_x   [snap_x [expr {$core_xmin + $pnr(west_channel)}] 1]
set east_x   [snap_x [expr {$west_x + $a_width + $pnr(column_gap)}] 1]
set lower_y  [snap_y [expr {$core_ymid - $pnr(central_channel) / 2.0 - $a_height}] $a_height -1]
set upper_y  [snap_y [expr {$core_ymid + $pnr(central_channel) / 2.0}] $a_height 1]

place [lindex $lower 0] $west_x $lower_y $pnr(antenna_lower)
place [lindex $lower 1] $east_x $lower_y $pnr(antenna_lower)
place [lindex $upper 0] $west_x $upper_y $pnr(antenna_upper)
place [lindex $upper 1] $east_x $upper_y $pnr(antenna_upper)

set antenna_east [expr {$east_x + $a_width}]

# ----------------------------------------------------------------------------
#  Decision buffers
# ----------------------------------------------------------------------------
# One column at the east edge, mirrored so that both read ports face the
# channel at mid-height.
set master   [[lindex $decision 0] getMaster]
set d_width  [um [$master getWidth]]
set d_height [um [$master getHeight]]

set decision_x [snap_x [expr {$core_xmax - $pnr(east_channel) - $d_width}] -1]
set decision_lower_y [snap_y [expr {$core_ymid - $pnr(decision_channel) / 2.0 - $d_height}] $d_height -1]
set decision_upper_y [snap_y [expr {$core_ymid + $pnr(decision_channel) / 2.0}] $d_height 1]

place [lindex $decision 0] $decision_x $decision_lower_y $pnr(decision_lower)
place [lindex $decision 1] $decision_x $decision_upper_y $pnr(decision_upper)

# ----------------------------------------------------------------------------
#  Channel checks
# ----------------------------------------------------------------------------
set keepout_y [expr {$core_ymax - $pnr(keepout_size)}]
set checks [list \
    "south outer channel" [expr {$lower_y - $core_ymin}]                         $pnr(outer_channel) \
    "north outer channel" [expr {$core_ymax - $upper_y - $a_height}]             $pnr(outer_channel) \
    "central channel"     [expr {$upper_y - $lower_y - $a_height}]               $pnr(central_channel) \
    "column gap"          [expr {$east_x - $west_x - $a_width}]                  $pnr(column_gap) \
    "west edge"           [expr {$west_x - $core_xmin}]                          $pnr(edge_clearance) \
    "decision channel"    [expr {$decision_upper_y - $decision_lower_y - $d_height}] $pnr(decision_channel) \
    "east edge"           [expr {$core_xmax - $decision_x - $d_width}]           $pnr(edge_clearance) \
    "decision south edge" [expr {$decision_lower_y - $core_ymin}]                $pnr(edge_clearance) \
    "below keep-out"      [expr {$keepout_y - $decision_upper_y - $d_height}]    $pnr(edge_clearance) \
    "lane array width"    [expr {$decision_x - $antenna_east}]                   $pnr(lane_column) \
]
foreach {name width least} $checks {
    puts [format "macros: %-20s %8.2f um (least %.2f)" $name $width $least]
    if {$width < $least - 1e-6} { error "macros: $name is $width um, under $least" }
}
check_macros

# ----------------------------------------------------------------------------
#  Channel blockages
# ----------------------------------------------------------------------------
# Logic packed into the gap between the antenna columns overflows global
# routing at its mouths, so the gap beside each row gets a soft blockage and
# holds only what the later repair steps put there.
if {$pnr(channel_blockage)} {
    set gap_xmin [expr {$west_x + $a_width}]
    foreach y [list $lower_y $upper_y] {
        create_blockage -soft -region [list $gap_xmin $y $east_x [expr {$y + $a_height}]]
    }
}

# The central channel opens east into the lane array, where all of its read
# data turns into the lanes. Logic packed at the mouth takes the horizontal
# tracks that those wires need, so the mouth gets a soft blockage too.
if {$pnr(mouth_blockage) > 0} {
    set mouth_low  [expr {$lower_y + $a_height}]
    set mouth_west [expr {$antenna_east - $pnr(mouth_blockage)}]
    set mouth_east [expr {$antenna_east + $pnr(mouth_blockage)}]
    create_blockage -soft -region [list $mouth_west $mouth_low $mouth_east $upper_y]
}

save_stage 3_macros
