#!/usr/bin/env tclsh
# ============================================================================
#  macro_views.tcl : SRAM LEF views with antenna gate area
# ============================================================================

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh block/macro_views.tcl OUT_DIR"
    exit 2
}
set out [file join [lindex $argv 0] lef]

set pdk_root [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set pdk      [expr {[info exists env(PDK)] ? $env(PDK) : "sky130A"}]
set lef_dir  [file join $pdk_root $pdk libs.ref sky130_sram_macros lef]
set srams    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

# ----------------------------------------------------------------------------
#  Antenna gate area on every input
# ----------------------------------------------------------------------------
# The kit's SRAM LEFs carry no antenna data, so the flow's antenna checks
# count no gate behind an SRAM input and pass wires into it that break the
# rule in the GDS. Each input pin is given 0.06 um2, so that the flow
# repairs those wires. In the kit's netlist of both macros every address,
# data and mask input reaches the D input of one openram_dff, whose devices
# are 1 um and 3 um wide at 0.15 um, or 0.60 um2 of gate. A tenth of that
# keeps the flow's check on the strict side.
file mkdir $out
foreach sram $srams {
    set path [file join $lef_dir $sram.lef]
    if {![file readable $path]} {
        puts stderr "macro_views: missing PDK file $path"
        exit 1
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle
    if {[string first ANTENNA $text] >= 0} {
        puts stderr "macro_views: $sram already has antenna data in its LEF"
        exit 1
    }

    set lines {}
    set added 0
    foreach line [split $text \n] {
        lappend lines $line
        if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
            lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
            incr added
        }
    }
    if {!$added} {
        puts stderr "macro_views: no input pin found in $path"
        exit 1
    }
    set handle [open [file join $out $sram.lef.tmp] w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    file rename -force [file join $out $sram.lef.tmp] [file join $out $sram.lef]
    puts "macro_views: $sram, $added input pins annotated"
}
