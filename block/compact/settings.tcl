# ============================================================================
#  settings.tcl : compact derivative, outline and channels
# ============================================================================

source [file join [file dirname [info script]] .. settings.tcl]

# ----------------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------------
# 57% at the floorplan gives a die of 2,636.72 x 1,890.40 um, under the
# derivative's 5,000,000 um2.
set pnr(util_target)         0.57
# Core of release 1.1 (die 2,636.72 x 1,890.40 um)
set pnr(core_width)          2616.48
set pnr(core_height)         1868.64

# ----------------------------------------------------------------------------
#  Clock targets
# ----------------------------------------------------------------------------
# Mean insertion delay of core_clk at the slow corner, routed, in ns: release
# 1.1's, as the specification gives it (Section 11.3). The skew target is
# the block's.
set pnr(clock_insertion_target)  5.035

# The derivative leaves the gates that clock other gates in place. On its
# placement of the refitted layer RC table, the tree stage's estimated mean
# was 5.252 ns without the split and 5.897 ns with the block's at 1,200 um (on
# release 1.3.1's placement the split had given 5.035 against 5.322 ns):
# the tree builder's latency moves by tenths of a nanosecond with small
# changes of its sinks (runs/layout_rc_clock.rst).
set pnr(clock_gate_of_gates_reach) 0

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
# The block's area of lower density lies in its own outline. With the
# clock gates split by place, the derivative's tree came out at a mean of
# 5.801 ns placed at 0.50 (run GC16) and 5.193 ns at 0.60 (run GC17), which
# routed with no violation and kept +1.013 ns of setup slack.
set pnr(place_density)       0.60
set pnr(place_density_regions) {}

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------
# The antenna rows stand at the south and north edges, so that the central
# channel between their read ports holds the lanes, estimator and
# covariance unit.
set pnr(central_channel)     890.0
set pnr(lane_column)         500.0
set pnr(mouth_blockage)      0.0

# ----------------------------------------------------------------------------
#  Power grid
# ----------------------------------------------------------------------------
# At the block's offset a VGND strap runs 0.68 um west of the keep-out, and
# the met5 straps reach 0.92 um into it to cover their vias there.
set pnr(met4_offset)         6.9


# ----------------------------------------------------------------------------
#  ECO
# ----------------------------------------------------------------------------
# The ECO's electrical repair aims this many percent under the limits. At
# the block's 20% a buffer chain that it added to the scan-enable tree, from
# under the upper antenna row into the column gap, was routed round the
# macro and reached 0.767 ns of slew against 0.75 ns (sign-off run SC1).
set pnr(eco_electrical_margin) 40

# One net of the scan chain, u_channel_est.g_estimate[11].stored[9], stood at
# a met3 side-area ratio of exactly 400, which the router's check passes and
# sign-off's fails (run SC1). The ECO repairs every net within 10% of the
# rule once.
set pnr(eco_antenna_margin)  10

# ----------------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------------
# Trunk nets keep the default spacing here: with twice the spacing the
# smaller die's global route left 7 to 10 gcell edges over and detailed
# routing 110,000 violations after three passes (runs C4 and C7).
set pnr(clock_trunk_spacing) 1
