# ============================================================================
#  floorplan.tcl : outline, rows and the corner keep-out
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $pnr(threads)

# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------
read_lef $pnr(tech_lef)
read_lef $pnr(cell_lef)
foreach lef $pnr(macro_lefs) { read_lef $lef }
read_libraries
read_verilog $pnr(netlist)
link_design $pnr(top)
read_constraints
check_constraints

# ----------------------------------------------------------------------------
#  Area of the netlist
# ----------------------------------------------------------------------------
# Flip-flops are counted at the size of their scan equivalents, which the
# next stage swaps in.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regsub {__(e?)df} $name {__s\1df} scan_name]} {
        set scan_master [$db findMaster $scan_name]
        if {$scan_master ne "NULL"} {
            set master $scan_master
            incr flops
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# ----------------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core less the keep-out.
# Taps cover one site in every 2 x tap_distance of row, over the area that
# the macros and the keep-out leave free.
set tap_master  [$db findMaster $pnr(tap_master)]
set tap_share   [expr {[$tap_master getWidth] / double($dbu) / (2.0 * $pnr(tap_distance))}]
set keepout     [expr {$pnr(keepout_size) * $pnr(keepout_size)}]
set target      $pnr(util_target)
set core_area   [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($target - $tap_share) + $keepout}]

set rows        [expr {int(ceil(sqrt($core_area / $pnr(aspect)) / $pnr(row_height)))}]
set core_height [expr {$rows * $pnr(row_height)}]
set sites       [expr {int(ceil($core_height * $pnr(aspect) / $pnr(site_width)))}]
set core_width  [expr {$sites * $pnr(site_width)}]

# A released outline is kept whatever the netlist's area: the core size then
# comes from the settings, and the utilization follows from it.
if {[info exists pnr(core_width)] && [info exists pnr(core_height)]} {
    set core_width  $pnr(core_width)
    set core_height $pnr(core_height)
}

# The margin is rounded up to whole sites and rows, so the core corner
# lands on the placement grid.
set margin_x    [expr {ceil($pnr(die_margin) / $pnr(site_width)) * $pnr(site_width)}]
set margin_y    [expr {ceil($pnr(die_margin) / $pnr(row_height)) * $pnr(row_height)}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      $pnr(site)

foreach {layer x_offset x_pitch y_offset y_pitch} $pnr(tracks) {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

puts [format "floorplan: %d flip-flops, cells %.0f um2, macros %.0f um2" $flops $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area * (1.0 - $tap_share)) / ($core_width * $core_height - $keepout) + 100.0 * $tap_share}]]

# ----------------------------------------------------------------------------
#  Keep-out at the northeast corner
# ----------------------------------------------------------------------------
# The rows are cut back short of the keep-out, so that no tap or cell lands
# there and the met1 rails, which run past the row ends, stay out of it.
# Every metal layer is obstructed from the keep-out out to the die corner.
set core    [$block getCoreArea]
set ko_xmin [expr {[$core xMax] - round($pnr(keepout_size) * $dbu)}]
set ko_ymin [expr {[$core yMax] - round($pnr(keepout_size) * $dbu)}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ko_ymin} continue
    set name   [$row getName]
    set site   [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set pitch  [$row getSpacing]
    set count  [expr {($ko_xmin - [lindex $origin 0] - round($pnr(keepout_spacing) * $dbu)) / $pitch}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $pitch
}

create_blockage -region [list \
    [expr {double($ko_xmin) / $dbu}] [expr {double($ko_ymin) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

set die [$block getDieArea]
foreach name $pnr(metal_layers) {
    set layer [[$db getTech] findLayer $name]
    odb::dbObstruction_create $block $layer $ko_xmin $ko_ymin [$die xMax] [$die yMax]
}

puts [format "floorplan: keep-out %.0f um2 from (%.2f, %.2f)" $keepout [expr {double($ko_xmin) / $dbu}] [expr {double($ko_ymin) / $dbu}]]

save_stage 1_floorplan
