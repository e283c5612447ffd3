# ============================================================================
#  margins.tcl : setup and hold margins by stage
# ============================================================================

# Setup slack that every endpoint must keep at the end of each stage, in ns.
# Routed means after extraction, where nothing may fail.
set margin(place)          1.00
set margin(cts)            0.75
set margin(routed)         0.00

# Hold slack that repair aims for at the fast corner, in ns.
set margin(hold)           0.10
