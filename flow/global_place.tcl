# ============================================================================
#  global_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $pnr(threads)
load_stage 5_pdn

set_routing_layers -signal $pnr(signal_layers) -clock $pnr(clock_layers)

# ----------------------------------------------------------------------------
#  Macro pin drivers
# ----------------------------------------------------------------------------
# Each switching macro input gets a buffer of its own, placed just outside
# the macro edge at the pin and held there through global placement. The
# long wire then runs into the buffer's input, where the cell's antenna area
# is known, and the net into the macro pin stays short. Placing the pin
# registers themselves there took global routing from 2,449 to 6,598 tracks
# over capacity, and it overflowed. Legalization frees the buffers after
# placement, and they are kept from repair.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set row    [expr {round($pnr(row_height) * $dbu)}]
set gap    [expr {round(($pnr(macro_halo) + $pnr(row_height)) * $dbu)}]
set master [[ord::get_db] findMaster $pnr(macro_pin_buffer)]

proc single_driver {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return "" }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}
}

set pinned {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net    [$iterm getNet]
        set driver [single_driver $net]
        if {$driver eq "" || [[$driver getMaster] getName] eq $pnr(scan_tie_master)} continue

        set pin [$iterm getBBox]
        set px  [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py  [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set side [lindex [lsort -integer -index 1 [list \
            [list west  [expr {$px - [$box xMin]}]] [list east  [expr {[$box xMax] - $px}]] \
            [list south [expr {$py - [$box yMin]}]] [list north [expr {[$box yMax] - $py}]]]] 0 0]
        set width [$master getWidth]
        switch $side {
            west  { set x [expr {[$box xMin] - $gap - $width}]; set y $py }
            east  { set x [expr {[$box xMax] + $gap}];          set y $py }
            south { set x $px; set y [expr {[$box yMin] - $gap - $row}] }
            north { set x $px; set y [expr {[$box yMax] + $gap}] }
        }

        set label  [string map [list \\ "" . _ \[ _ \] _] "[$macro getName]_[[$iterm getMTerm] getName]"]
        set buffer [odb::dbInst_create $block $master ${label}_driver]
        set branch [odb::dbNet_create $block ${label}_pin]
        $iterm disconnect
        $iterm connect $branch
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        $buffer setDoNotTouch 1
        lappend pinned $buffer
    }
}
puts "global_place: [llength $pinned] macro pin buffers placed at their pins"

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
# The density is kept low and no routability inflation is asked for: with
# six SRAMs the channels, not the open core, decide the routing.
# A block may hold areas of the core to a lower density than the rest
# (pnr(place_density_regions): x1 y1 x2 y2 in um and the density in
# percent, for each area). Their blockages bind global placement alone: the
# detailed placer would count the taps under them as faults, so they are
# taken out once the cells are spread.
set density_blockages {}
foreach {x1 y1 x2 y2 percent} $pnr(place_density_regions) {
    lappend density_blockages [create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $percent]
}

global_placement \
    -timing_driven \
    -density     $pnr(place_density) \
    -random_seed $pnr(seed)

foreach blockage $density_blockages {
    odb::dbBlockage_destroy $blockage
}
puts "global_place: density $pnr(place_density), [llength $density_blockages] areas held lower"

foreach buffer $pinned {
    $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
global_connect
check_constraints
check_macros
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 3

save_stage 6_global_place
