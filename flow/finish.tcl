# ============================================================================
#  finish.tcl : fill, final checks, views and the GDS merge
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $pnr(threads)

set from [setting_from_env PNR_FINISH_FROM 11_detail_route]
set to   [setting_from_env PNR_FINISH_TO   12_final]

read_db [stage_db $from]
define_corners slow fast
foreach lib $pnr(libs) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {ss_100C_1v60 ff_n40C_1v95} $lib]
}
set_routing_layers -signal $pnr(signal_layers) -clock $pnr(clock_layers)

set block   [ord::get_db_block]
set reports [file join $pnr(out) reports]
file mkdir $reports

# ----------------------------------------------------------------------------
#  Fill
# ----------------------------------------------------------------------------
# Plain fill cells only. Decap cells placed after routing can break spacing
# to the wires already there.
remove_fillers
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# ----------------------------------------------------------------------------
#  Final checks
# ----------------------------------------------------------------------------
check_placement -verbose
check_supplies 1
check_macros

set check_report [file join $reports ${to}_drc.rpt]
detailed_route -check_only -output_drc $check_report
set violations 0
if {[file exists $check_report]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [set handle [open $check_report]]]]]
    close $handle
}
set antennas   [check_antennas -report_file [file join $reports ${to}_antenna.rpt]]
puts "finish: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} {
    error "finish: $violations routing and $antennas antenna violations in $from"
}

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { error "finish: $unplaced instances are not placed" }

# ----------------------------------------------------------------------------
#  Database, DEF and netlist
# ----------------------------------------------------------------------------
# Written ahead of extraction, which reads the DEF.
save_stage $to

# ----------------------------------------------------------------------------
#  Extraction at the three RC corners
# ----------------------------------------------------------------------------
# OpenROAD's own extractor reads the DEF just written, with the kit's LEFs,
# whose cut resistances sign-off uses too. The router's built-in extraction
# gave 5% more capacitance in all and 20% more on the median net than
# sign-off's, and a quarter of a nanosecond less setup slack on the same
# layout, so it is not used. The corners run side by side, one thread each.
set rules_dir [file join [setting_from_env PDK_ROOT /opt/pdk] [setting_from_env PDK sky130A] libs.tech openlane]
set extractor [setting_from_env PNR_EXTRACTOR openroad]
set lefs      [concat [list $pnr(tech_lef) $pnr(cell_lef)] $pnr(macro_lefs)]
set logs      [file join $pnr(out) logs]
file mkdir $logs

set running {}
foreach rc {max nom min} {
    set spef   [file join $pnr(out) $to.$rc.spef]
    set script [file join $pnr(out) ${to}_extract_$rc.tcl]
    set log    [file join $logs ${to}_extract_$rc.log]
    file delete -force $spef
    set handle [open $script w]
    puts $handle [list foreach lef $lefs { read_lef $lef }]
    puts $handle [list read_def [file join $pnr(out) $to.def]]
    puts $handle [list extract_parasitics -ext_model_file [file join $rules_dir rules.openrcx.sky130A.$rc.calibre]]
    puts $handle [list write_spef $spef]
    close $handle
    lappend running $rc $log [open |[list $extractor -no_splash -no_init -threads 1 -exit $script >& $log] w]
}
foreach {rc log handle} $running {
    if {[catch {close $handle}] || ![file exists [file join $pnr(out) $to.$rc.spef]]} {
        error "finish: $rc extraction failed, see $log"
    }
}

# ----------------------------------------------------------------------------
#  Routed timing
# ----------------------------------------------------------------------------
# The slow corner takes the maximum RC and the fast corner the minimum, as
# in sign-off. The constraints are read after the parasitics, because the
# port budgets take their reference pin from the routed clock arrivals.
read_spef -corner slow [file join $pnr(out) $to.max.spef]
read_spef -corner fast [file join $pnr(out) $to.min.spef]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set setup_report [file join $reports ${to}_setup.rpt]
report_worst_slack -max -digits 3 > $setup_report
report_tns -digits 3 >> $setup_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3 >> $setup_report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 >> $setup_report

set hold_report [file join $reports ${to}_hold.rpt]
report_worst_slack -min -digits 3 > $hold_report
report_tns -min -digits 3 >> $hold_report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3 >> $hold_report

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Slew, capacitance and fanout against the Liberty and constraint limits at
# both corners, with the scan enables switching, as sign-off's electrical
# check judges them. The report lists the violators; the worst pin of each
# kind follows in the log.
set held_enables [free_scan_enables]
set electrical_report [file join $reports ${to}_electrical.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $electrical_report
report_check_types -max_slew -max_capacitance -digits 3
puts "finish: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
 [sta::max_fanout_violation_count] fanout violations"
hold_scan_enables $held_enables

# ----------------------------------------------------------------------------
#  GDS merge
# ----------------------------------------------------------------------------
# KLayout reads the DEF against absolute LEF paths, so that no via is lost to
# the platform's relative ones, and puts the PDK's cell and SRAM layouts in
# place of the abstracts. Block pins arrive on datatype 16 only, so they are
# copied to the drawing datatype 20 as well, or wires above stop short of them.
set pdk_ref  [file join [setting_from_env PDK_ROOT /opt/pdk] [setting_from_env PDK sky130A] libs.ref]
set gds_list [list [file join $pdk_ref sky130_fd_sc_hd gds sky130_fd_sc_hd.gds]]
lappend gds_list {*}$pnr(macro_gds)
set lef_list [concat [list $pnr(tech_lef) $pnr(cell_lef)] $pnr(macro_lefs)]
set lyt [file join [setting_from_env FLOW_HOME /opt/orfs/flow] platforms sky130hd sky130hd.lyt]

set merge_script [file join $pnr(out) ${to}_gds_merge.py]
set handle [open $merge_script w]
puts $handle {import os
import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

libraries = []
sources = {}
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)

missing = []
for index in list(top.called_cells()):
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        continue
    source = sources.get(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    raise RuntimeError("no layout for cells: " + " ".join(sorted(set(missing))))

for number in range(67, 73):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pin))

layout.write(out)
print("gds: wrote %s with %d cells" % (out, layout.cells()))
}
close $handle

exec klayout -zz \
    -rd lyt=$lyt \
    -rd lefs=[join $lef_list " "] \
    -rd gds=[join $gds_list " "] \
    -rd design=[file join $pnr(out) $to.def] \
    -rd out=[file join $pnr(out) $to.gds] \
    -r $merge_script >@ stdout 2>@ stderr
