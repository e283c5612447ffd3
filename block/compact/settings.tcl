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
