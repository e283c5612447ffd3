#!/usr/bin/env tclsh
# ============================================================================
#  scan_shift.tcl : chain lengths from the stitch report
# ============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/scan_shift.tcl STITCH_REPORT ARGS_FILE"
    exit 2
}
lassign $argv report args_file

set chains 8

# ----------------------------------------------------------------------------
#  Stitch report
# ----------------------------------------------------------------------------
# One line a chain: "chain N  CLOCK  LENGTH flip-flops  first NAME  last NAME"
if {![file readable $report]} {
    puts stderr "scan_shift: no stitch report at $report"
    exit 1
}
set handle [open $report r]
set lengths [dict create]
foreach line [split [read $handle] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flip-flops} $line -> chain clock length]} {
        dict set lengths $chain $length
    }
}
close $handle

for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} {
        puts stderr "scan_shift: chain $chain is missing from $report"
        exit 1
    }
}
if {[dict size $lengths] != $chains} {
    puts stderr "scan_shift: $report lists [dict size $lengths] chains, not $chains"
    exit 1
}

# ----------------------------------------------------------------------------
#  Testbench arguments
# ----------------------------------------------------------------------------
file mkdir [file dirname $args_file]
set handle [open $args_file w]
dict for {chain length} $lengths {
    puts $handle "+chain${chain}_length=$length"
}
close $handle
puts "scan_shift: lengths of $chains chains from $report"
