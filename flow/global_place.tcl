# ============================================================================
#  global_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $pnr(threads)
load_stage 5_pdn

set_routing_layers -signal $pnr(signal_layers) -clock $pnr(clock_layers)

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
# The density is kept low and no routability inflation is asked for: with
# six SRAMs the channels, not the open core, decide the routing.
global_placement \
    -timing_driven \
    -density     $pnr(place_density) \
    -random_seed $pnr(seed)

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
