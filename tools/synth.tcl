# ============================================================================
#  synth.tcl : gatesyn script for the block netlist
# ============================================================================

# Arguments come in pairs: top, out, tech, sdc, macro_libs, macro_lefs,
# resets, dont_use and files.
set options [dict create {*}$argv]
foreach key {top out tech sdc macro_libs macro_lefs resets dont_use files} {
    if {![dict exists $options $key]} { error "synth.tcl: missing argument '$key'" }
}
set top  [dict get $options top]
set out  [dict get $options out]
set tech [dict get $options tech]
file mkdir $out

set_thread_count 4

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------
# The slow corner sets the units, so it comes first and the SRAMs last.
read_liberty $tech/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [dict get $options macro_libs] { read_liberty $lib }
read_lef -tech $tech/lef/sky130_fd_sc_hd__nom.tlef
read_lef -library $tech/lef/sky130_fd_sc_hd.lef
foreach lef [dict get $options macro_lefs] { read_lef -library $lef }

set handle [open [dict get $options dont_use] r]
set dont_use {}
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend dont_use $line }
}
close $handle
set_dont_use $dont_use

# ----------------------------------------------------------------------------
#  Register policy
# ----------------------------------------------------------------------------
# Registers keep their RTL names and polarity so that the equivalence and
# crossing checks can pair them; constant and duplicate ones stay as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [dict get $options resets]

# ----------------------------------------------------------------------------
#  Design and constraints
# ----------------------------------------------------------------------------
read_rtl -top $top {*}[dict get $options files]
link_design $top

# Instantiated clock gates must survive even
# where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

read_sdc -read_dir [file dirname [dict get $options sdc]] -read_dir /opt/signoff [dict get $options sdc]

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------
# Register enables become clock gates of the kit's latch-based gate with a
# test enable, the cell that the RTL's own gates use. Synthesis ties each
# inferred gate's test enable low; the layout's scan stage connects it to
# the scan enable, so that shift clocks every register.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4
synthesize -stages $out/stages
write_netlist $out/$top.v
# The hints lead the equivalence checker through the gated registers; they
# include the stages.
write_hints $out/hints

report_cell_usage -flat > $out/$top.stat.txt
report_estimate > $out/$top.estimate.txt
report_checks -path_count 20 > $out/$top.timing.txt
