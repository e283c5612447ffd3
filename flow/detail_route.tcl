# ============================================================================
#  detail_route.tcl : detailed routing on the global guides
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $pnr(threads)

read_db [stage_db 10_global_route]
define_corners slow fast
foreach lib $pnr(libs) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {ss_100C_1v60 ff_n40C_1v95} $lib]
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $pnr(signal_layers) -clock $pnr(clock_layers)

set reports [file join $pnr(out) reports]
file mkdir $reports

# ----------------------------------------------------------------------------
#  Detailed route
# ----------------------------------------------------------------------------
set top_layer [lindex [split $pnr(signal_layers) -] end]
detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer    $top_layer \
    -output_drc           [file join $reports 11_detail_route_drc.rpt] \
    -droute_end_iter      64 \
    -or_seed              $pnr(seed) \
    -verbose              1

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
# A database with violations is kept under another name for inspection, and
# the stage fails.
set check_report [file join $reports 11_detail_route_check.rpt]
detailed_route -check_only -output_drc $check_report
set violations 0
if {[file exists $check_report]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [set handle [open $check_report]]]]]
    close $handle
}
set antennas   [check_antennas -report_file [file join $reports 11_detail_route_antenna.rpt]]
puts "detail_route: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} {
    write_db [file join $pnr(out) 11_detail_route_failed.odb]
    error "detail_route: $violations routing and $antennas antenna violations left"
}
global_connect
check_supplies 1

save_stage 11_detail_route
