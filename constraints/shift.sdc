# ============================================================================
#  shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 40.00 [get_ports core_clk]
create_clock -name pclk     -period 40.00 [get_ports pclk]

# ----------------------------------------------------------------------------
#  Test controls
# ----------------------------------------------------------------------------
# The tester holds scan_mode high, which opens the clock gates and bypasses
# both reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift only, with every scan flip-flop taking its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
