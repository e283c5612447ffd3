# ============================================================================
#  pdn.tcl : taps and the met4/met5 power grid
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $pnr(threads)
read_db [stage_db 4_pins]

# ----------------------------------------------------------------------------
#  Taps
# ----------------------------------------------------------------------------
# Every macro sits at least edge_clearance from the core edge and from its
# neighbours, so no row beside a macro is too short to take a tap.
tapcell \
    -tapcell_master $pnr(tap_master) \
    -distance       $pnr(tap_distance) \
    -halo_width_x   $pnr(macro_halo) \
    -halo_width_y   $pnr(macro_halo)

# ----------------------------------------------------------------------------
#  Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net $pnr(power_net)  -pin_pattern {^VPWR$}  -power
add_global_connection -net $pnr(power_net)  -pin_pattern {^VPB$}
add_global_connection -net $pnr(power_net)  -pin_pattern {^vccd1$}
add_global_connection -net $pnr(ground_net) -pin_pattern {^VGND$}  -ground
add_global_connection -net $pnr(ground_net) -pin_pattern {^VNB$}
add_global_connection -net $pnr(ground_net) -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $pnr(power_net) -ground $pnr(ground_net)

# ----------------------------------------------------------------------------
#  Standard-cell grid
# ----------------------------------------------------------------------------
# met4 straps run north-south and stop at the macros; met5 straps run
# east-west over the whole core and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins met5

add_pdn_stripe -grid core -layer met1 -width $pnr(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $pnr(met4_width) \
    -pitch $pnr(met4_pitch) -offset $pnr(met4_offset)
add_pdn_stripe -grid core -layer met5 -width $pnr(met5_width) \
    -pitch $pnr(met5_pitch) -offset $pnr(met5_offset)

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
#  SRAM grid
# ----------------------------------------------------------------------------
# The met5 straps cross each SRAM and drop onto its met4 vccd1 and vssd1
# rings.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells [lmap master $pnr(sram_masters) { string cat ^ $master $ }] \
    -halo  [list $pnr(macro_halo) $pnr(macro_halo) $pnr(macro_halo) $pnr(macro_halo)] \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $pnr(tap_master)} { incr taps }
}
puts "pdn: $taps taps"

foreach net [list $pnr(power_net) $pnr(ground_net)] {
    check_power_grid -net $net -floorplanning
}
check_macros

save_stage 5_pdn
