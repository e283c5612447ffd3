# ============================================================================
#  settings.tcl : the block's own floorplan, pins, grid and scan
# ============================================================================

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------
set pnr(top)                 arbroath_sic
set pnr(sram_masters)        {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set pnr(macro_gds)           [lmap m $pnr(sram_masters) { file join $pnr(pdk) sky130_sram_macros gds $m.gds }]
set pnr(clock_ports)         {core_clk pclk}
# The clock whose leaves the ECO stage balances
set pnr(balanced_clock)      core_clk
# The specification's targets for core_clk at the slow corner, routed
# (Section 11.3), in ns: skew over all core registers, and mean insertion
# delay, release 1.0's. The clock report gives both against these, and
# sign-off's own checks fail a final layout that misses either.
set pnr(clock_skew_target)       0.40
set pnr(clock_insertion_target)  5.381

# Gates that clock other gates (the lanes', the covariance unit's and the
# finger table's own) are split at 1,200 um (cts.tcl): each lane's gate
# then gets one copy for its code generator's registers in the west and
# one for its datapath's in the east. On the placement of the refitted
# layer RC table, the tree stage's estimated mean was 5.458 ns with the
# split and 6.381 ns without (runs/layout_rc_clock.rst).
set pnr(clock_gate_of_gates_reach) 1200

# ----------------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------------
set pnr(util_target)         0.46
set pnr(util_growth)         0.10
# Core of release 1.0, frozen with the RTL at 46% of the ungated netlist
set pnr(core_width)          2921.00
set pnr(core_height)         2086.24
set pnr(aspect)              1.4
set pnr(die_margin)          10.0
set pnr(keepout_size)        200.0
set pnr(keepout_spacing)     1.38

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
# At 0.50 over the whole core the placer packed the lanes, canceller and
# their repair buffers at the east mouth of the central channel so tightly
# that the detailed router led 46 nets up to 3.9 mm round the spot, one of
# them on a path 1.2 ns short (run G25). At 0.42 over the whole core the
# registers spread, and the clock tree came out 0.68 ns longer on average
# (run G30). The core places at 0.50, and the area round that mouth, x from
# 1,250 to 1,950 um and y from 750 to 1,350 um, at 40% (run G31).
set pnr(place_density)       0.50
set pnr(place_density_regions) {
    1250.0  750.0  1950.0 1350.0  40
}

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------
set pnr(antenna_master)      sky130_sram_2kbyte_1rw1r_32x512_8
set pnr(decision_master)     sky130_sram_1kbyte_1rw1r_8x1024_8
# The central channel and the column gap are well over their least widths
# (150 and 60 um), because global routing overflowed along both at those.
set pnr(west_channel)        75.0
set pnr(central_channel)     260.0
set pnr(outer_channel)       60.0
set pnr(column_gap)          120.0
set pnr(edge_clearance)      15.0
set pnr(decision_channel)    150.0
set pnr(east_channel)        60.0
set pnr(lane_column)         260.0
set pnr(antenna_lower)       R0
set pnr(antenna_upper)       MX
set pnr(decision_lower)      R0
set pnr(decision_upper)      MX

# A top edge just above a met5 strap pitch line routed where others overflowed.
set pnr(top_edge_pitch)      6.9
set pnr(top_edge_offset)     0.8

set pnr(channel_blockage)    1
set pnr(mouth_blockage)      60.0

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------
set pnr(pin_hor_layer)       met3
set pnr(pin_ver_layer)       met2
set pnr(pin_corner_margin)   30.0

# prefix -> edge
set pnr(pin_edges) {
    ant_       left
    sym_       right
    apb_       bottom
    scan_      bottom
    core_clk   bottom
    core_rst_n bottom
    pclk       bottom
    presetn    bottom
}

# ----------------------------------------------------------------------------
#  Power grid
# ----------------------------------------------------------------------------
set pnr(power_net)           VPWR
set pnr(ground_net)          VGND
set pnr(rail_width)          0.48
set pnr(met4_width)          1.60
set pnr(met4_pitch)          55.2
set pnr(met4_offset)         13.8
set pnr(met5_width)          3.20
set pnr(met5_pitch)          55.2
set pnr(met5_offset)         13.8

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------
set pnr(scan_chains)         8
set pnr(scan_apb_clock)      pclk
set pnr(scan_core_clock)     core_clk
set pnr(scan_balance)        0.10

set pnr(scan_enable_port)    scan_en
set pnr(scan_in_port)        scan_in
set pnr(scan_out_port)       scan_out
set pnr(scan_enable_ports)   {scan_en scan_mode}

# ----------------------------------------------------------------------------
#  ECO
# ----------------------------------------------------------------------------
# The ECO's electrical repair aims this many percent under the limits. With
# the shared 20% the ECO of the gated netlist left nine pins of repair
# buffers over the 0.75 ns slew limit at the slow corner, up to 1.47 ns
# (run G11). The compact derivative uses the same margin.
set pnr(eco_electrical_margin) 40

# Setup and hold slack, in ns, that the ECO stage's repair aims at before
# the nets that it changes are routed again. With the shared aims (0.15
# and 0.10) the layout of this placement and tree ended at +0.528 ns of
# setup and +0.103 ns of hold slack (run G34), under release 1.3's +0.867
# and +0.145 ns. Routing again took 0.23 to 0.47 ns off the setup aim
# (runs G33, G35 and G36) and 0.03 ns off the hold aim (G35 and G36);
# 1.50 and 0.20 ended at +1.028 and +0.166 ns (G36).
set pnr(eco_setup_aim)       1.50
set pnr(eco_hold_aim)        0.20
