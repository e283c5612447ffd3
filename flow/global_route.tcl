# ============================================================================
#  global_route.tcl : global routing, repair and antennas
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] margins.tcl]
set_thread_count $pnr(threads)

# ----------------------------------------------------------------------------
#  Design at the slow and fast corners
# ----------------------------------------------------------------------------
read_db [stage_db 9_cts]
define_corners slow fast
foreach lib $pnr(libs) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {ss_100C_1v60 ff_n40C_1v95} $lib]
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
#  Layers and capacity
# ----------------------------------------------------------------------------
# Signals stay on met1 to met4, since met5 carries the grid and belongs to
# the chip above. The adjustments are set only here, because the placer
# reads them too and would inflate the cells.
set_routing_layers -signal $pnr(signal_layers) -clock $pnr(clock_layers)
foreach {layer adjustment} $pnr(grt_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports [file join $pnr(out) reports]
file mkdir $reports

# ----------------------------------------------------------------------------
#  Global route
# ----------------------------------------------------------------------------
# Any overflow stops the stage, because the detailed router then runs for
# hours and still leaves shorts.
pad_cells
global_route \
    -congestion_report_file [file join $reports 10_global_route_congestion.rpt] \
    -congestion_iterations 100 \
    -verbose

# ----------------------------------------------------------------------------
#  Repair on global routes
# ----------------------------------------------------------------------------
# The incremental session opens ahead of the repairs, so that every cell
# they add or move gets its route updated.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $margin(routed)
repair_timing -hold -hold_margin $margin(hold)
detailed_placement
global_route -end_incremental \
    -congestion_report_file [file join $reports 10_global_route_incremental.rpt]

# ----------------------------------------------------------------------------
#  Antennas
# ----------------------------------------------------------------------------
# The SRAM inputs carry the antenna gate area that the block's macro views
# add to their LEFs. The margin leaves room for the detailed router's own
# wires.
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
if {[[$diode findMTerm DIODE] hasDefaultAntennaModel]} {
    error "global_route: diode_2 carries a gate area, which hides antenna violations"
}
set congestion_report [file join $reports 10_global_route_final.rpt]
file delete $congestion_report
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose
global_connect
check_supplies 1

# ----------------------------------------------------------------------------
#  Overflow
# ----------------------------------------------------------------------------
# The router accepts gcells over their adjusted capacity and leaves them to
# detailed routing, so the last congestion report is counted here. Edges
# over the allowance stop the stage, with the database kept under another
# name.
set overflow 0
set worst    0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set text [read $handle]
    close $handle
    set overflow [llength [regexp -all -inline -line {^\s*violation type:} $text]]
    foreach {- over} [regexp -all -inline -line {congestion:(\d+)} $text] {
        set worst [expr {max($worst, $over)}]
    }
    if {$overflow && !$worst} { error "global_route: no track count read from $congestion_report" }
}
puts "global_route: $overflow gcell edges over capacity, at most $worst tracks over"
if {$overflow > $pnr(grt_overflow_edges) || $worst > 1} {
    write_db [file join $pnr(out) 10_global_route_failed.odb]
    error "global_route: $overflow gcell edges over capacity, see $congestion_report"
}

# ----------------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set setup_report [file join $reports 10_global_route_setup.rpt]
report_worst_slack -max -digits 3 > $setup_report
report_tns -digits 3 >> $setup_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3 >> $setup_report
report_worst_slack -min -digits 3 > [file join $reports 10_global_route_hold.rpt]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage 10_global_route
