# ============================================================================
#  pins.tcl : block pins by edge and prefix
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $pnr(threads)
load_stage 3_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set middle     [expr {$die_width / 2.0}]

# ----------------------------------------------------------------------------
#  Ports of each edge
# ----------------------------------------------------------------------------
set edge_ports [dict create left {} right {} bottom {}]
foreach {prefix edge} $pnr(pin_edges) {
    set ports [get_ports -quiet $prefix*]
    if {![llength $ports]} { error "pins: no port matches $prefix" }
    dict lappend edge_ports $edge {*}$ports
}

# ----------------------------------------------------------------------------
#  Core clock
# ----------------------------------------------------------------------------
# The core clock root sits at the middle of the south edge, where its tree
# starts equally far from the antenna buffers and the decision buffers.
place_pin -pin_name core_clk -layer $pnr(pin_ver_layer) \
    -location [list $middle 0] -force_to_die_boundary

# ----------------------------------------------------------------------------
#  Regions
# ----------------------------------------------------------------------------
# Antenna inputs span the west face of the antenna block, soft symbols leave
# below the keep-out, and the APB and scan pins gather at the south middle.
set keepout_edge [expr {$die_height - $pnr(keepout_size) - $pnr(die_margin) - $pnr(pin_corner_margin)}]
set regions [dict create \
    left   [format "left:%.2f-%.2f"   [expr {0.30 * $die_height}] [expr {0.70 * $die_height}]] \
    right  [format "right:%.2f-%.2f"  [expr {0.25 * $die_height}] $keepout_edge] \
    bottom [format "bottom:%.2f-%.2f" [expr {0.35 * $die_width}]  [expr {0.65 * $die_width}]] \
]

foreach edge {left right bottom} {
    set names [lmap port [dict get $edge_ports $edge] { get_name $port }]
    set names [lsearch -all -inline -not -exact $names core_clk]
    set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
}

place_pins \
    -hor_layers       $pnr(pin_hor_layer) \
    -ver_layers       $pnr(pin_ver_layer) \
    -corner_avoidance $pnr(pin_corner_margin) \
    -exclude          [format "top:%.2f-%.2f" [expr {$die_width - $pnr(keepout_size) - $pnr(die_margin)}] $die_width] \
    -exclude          [format "right:%.2f-%.2f" [expr {$die_height - $pnr(keepout_size) - $pnr(die_margin)}] $die_height]

# ----------------------------------------------------------------------------
#  Edge check
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set found [expr {[$box yMin] == [$die yMin] ? "bottom" :
                     [$box yMax] == [$die yMax] ? "top" :
                     [$box xMin] == [$die xMin] ? "left" :
                     [$box xMax] == [$die xMax] ? "right" : "inside"}]
    foreach {prefix edge} $pnr(pin_edges) {
        if {[string match $prefix* $name] && $found ne $edge} {
            error "pins: $name is on the $found edge, not $edge"
        }
    }
}

save_stage 4_pins
