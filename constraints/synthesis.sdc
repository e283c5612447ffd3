# ============================================================================
#  synthesis.sdc : additions that synthesis reads after the functional mode
# ============================================================================

# Synthesis turns register enables into clock gates only where it can time
# the registers' asynchronous clears. Every clear of the core comes from the
# reset synchronizer's bypass multiplexer, which chooses between the reset
# pin and the synchronizer's second stage by scan_mode; with scan_mode held
# by case analysis and the reset pins bounded by a path exception, the
# multiplexer counts as neither timed nor a reset, and synthesis then gated
# 242 of the 14,909 enabled register bits. Timing both inputs from their own
# clock's edge, with nothing held, lets it gate 14,676.
#
# These lines are for synthesis alone: layout and sign-off time every mode
# with its own constraints, in which the reset pins keep their bound of one
# core period and scan_mode its case analysis. An input delay of zero on a
# reset pin asks nothing of it that the bound does not.
unset_case_analysis [get_ports scan_mode]
unset_path_exceptions -from [get_ports {core_rst_n presetn}]
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n scan_mode}]
set_input_delay 0.0 -clock pclk     [get_ports presetn]
