# ============================================================================
#  func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 13.02 [get_ports core_clk]
create_clock -name pclk     -period 40.00 [get_ports pclk]

# ----------------------------------------------------------------------------
#  Test controls
# ----------------------------------------------------------------------------
# Scan is off in functional operation, so scan_mode holds low.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is tied low by the system outside the tester.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
