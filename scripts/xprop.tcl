#!/usr/bin/env tclsh
# ============================================================================
#  xprop.tcl : RTL file list for the reset X check
# ============================================================================

package require json

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh scripts/xprop.tcl DESIGN_JSON OUT_DIR \[PATCH\]"
    exit 2
}
lassign $argv design out patch

proc fail {text} {
    puts stderr "xprop: $text"
    exit 1
}

# ----------------------------------------------------------------------------
#  Design description
# ----------------------------------------------------------------------------
set handle [open $design r]
set description [json::json2dict [read $handle]]
close $handle

set files [dict get $description files]
set includes [expr {[dict exists $description inc] ? [dict get $description inc] : {}}]
if {![llength $files]} { fail "$design lists no RTL files" }
foreach path $files {
    if {![file readable $path]} { fail "missing RTL file $path" }
}
file mkdir $out

# ----------------------------------------------------------------------------
#  Broken copy
# ----------------------------------------------------------------------------
# A patch names one RTL file. That file is copied beside the list, patched,
# and read in place of the original, so rtl/ is never touched.
if {$patch ne ""} {
    set handle [open $patch r]
    set target ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^\+\+\+ (?:b/)?(\S+)} $line -> target]} break
    }
    close $handle
    set index [lsearch -exact $files $target]
    if {$index < 0} { fail "$patch changes $target, which $design does not list" }

    set copy [file join $out [file tail $target]]
    file copy -force $target $copy
    if {[catch {exec patch --silent --forward --no-backup-if-mismatch $copy $patch} message]} {
        fail "$patch no longer applies to $target: $message"
    }
    lset files $index $copy
    puts "xprop: $target read from the broken copy $copy"
}

# ----------------------------------------------------------------------------
#  File list
# ----------------------------------------------------------------------------
set handle [open [file join $out files.f] w]
foreach directory $includes { puts $handle "+incdir+$directory" }
foreach path $files { puts $handle $path }
close $handle
puts "xprop: [llength $files] RTL files from $design"
