# ============================================================================
#  common.sdc : constraints shared by the func and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
#  Clock margins and derates
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.39 [get_clocks {core_clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk pclk}]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so their delays carry 10% each way at
# every corner.
set sram_masters [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters

# ----------------------------------------------------------------------------
#  Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports sym_*]

# ----------------------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers once the tree
# exists, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival pclk]

# Antenna chip streams
set antenna_inputs [get_ports {ant_valid ant_sync ant_frame ant_i0* ant_q0* ant_i1* ant_q1*}]
set_input_delay {*}$core_outside -max 4.6 $antenna_inputs
set_input_delay {*}$core_outside -min 0.0 $antenna_inputs

# Soft-symbol link
set symbol_outputs [get_ports {sym_valid sym_first sym_last sym_abort sym_data* sym_user*}]
set_output_delay {*}$core_outside -max 6.5 $symbol_outputs
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs
set_input_delay  {*}$core_outside -max 6.5 [get_ports sym_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports sym_ready]

# APB register port
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$apb_outside -max 20.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_output_delay {*}$apb_outside -max 20.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs

# Scan chains
set core_scan_budget [expr {0.25 * [get_property [get_clocks core_clk] period]}]
set apb_scan_budget  [expr {0.25 * [get_property [get_clocks pclk] period]}]
set core_scan_inputs  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$apb_outside  -max $apb_scan_budget  [get_ports {scan_in[0]}]
set_input_delay  {*}$apb_outside  -min 0.0               [get_ports {scan_in[0]}]
set_output_delay {*}$apb_outside  -max $apb_scan_budget  [get_ports {scan_out[0]}]
set_output_delay {*}$apb_outside  -min 0.0               [get_ports {scan_out[0]}]
set_input_delay  {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0               $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0               $core_scan_outputs

# ----------------------------------------------------------------------------
#  Resets
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {core_rst_n presetn}]
# Both resets assert asynchronously and are released through synchronizers,
# so their pins are bounded to one core period rather than timed.
set_max_delay 13.0 -ignore_clock_latency -from $reset_inputs
# The release is retimed by the reset synchronizer, so hold is not checked.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
#  Crossings between core_clk and pclk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every path between them ends in a synchronizer
# or in data held stable under the request and acknowledge handshake, so it
# is bounded to one core period rather than cut.
set_max_delay 13.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# Asynchronous crossing into the APB domain: no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
# Bound on the APB requests and held data read by the core, as above.
set_max_delay 13.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Asynchronous crossing into the core domain: no hold relation exists.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
#  Slew limit
# ----------------------------------------------------------------------------
# One limit for every net, at half the Liberty's 1.5 ns. It also binds the
# SRAM address and mask pins, whose 0.04 ns limit the flow's SRAM views drop
# because no repair can work to it at the slow corner.
set_max_transition 0.75 [current_design]
