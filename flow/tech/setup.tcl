#!/usr/bin/env tclsh
# ============================================================================
#  setup.tcl : run-time copies of the PDK views for the flow
# ============================================================================

set update 0
if {[lindex $argv 0] eq "-update"} {
    set update 1
    set argv [lrange $argv 1 end]
}
if {[llength $argv] < 1} {
    puts stderr "usage: tclsh flow/tech/setup.tcl \[-update\] OUT_DIR \[SRAM ...\]"
    exit 2
}
set out   [lindex $argv 0]
set srams [lrange $argv 1 end]
set here [file dirname [file normalize [info script]]]

set pdk_root [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set pdk      [expr {[info exists env(PDK)] ? $env(PDK) : "sky130A"}]
set ref      [file join $pdk_root $pdk libs.ref]

proc fail {text} {
    puts stderr "techsetup: $text"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "missing PDK file $path" }
    set handle [open $path r]
    fconfigure $handle -translation binary
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set handle [open $path.tmp w]
    fconfigure $handle -translation binary
    puts -nonewline $handle $text
    close $handle
    file rename -force $path.tmp $path
}

# ----------------------------------------------------------------------------
#  PDK files
# ----------------------------------------------------------------------------
set cell_lib_dir [file join $ref sky130_fd_sc_hd lib]
set corners      {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set tech_lef     [file join $ref sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]
set cell_lef     [file join $ref sky130_fd_sc_hd lef sky130_fd_sc_hd.lef]
set sram_dir     [file join $ref sky130_sram_macros]

set needed [list $tech_lef $cell_lef]
foreach corner $corners {
    lappend needed [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
}
foreach sram $srams {
    lappend needed [file join $sram_dir lib ${sram}_TT_1p8V_25C.lib]
}
foreach path $needed {
    if {![file readable $path]} { fail "missing PDK file $path" }
}

# ----------------------------------------------------------------------------
#  Standard cells
# ----------------------------------------------------------------------------
foreach corner $corners {
    set name sky130_fd_sc_hd__$corner.lib
    file mkdir [file join $out lib]
    file copy -force [file join $cell_lib_dir $name] [file join $out lib $name]
}
file mkdir [file join $out lef]
file copy -force $tech_lef [file join $out lef [file tail $tech_lef]]

# ----------------------------------------------------------------------------
#  Cell LEF without a gate area on the diode
# ----------------------------------------------------------------------------
# The kit gives diode_2 a gate area equal to its diffusion, which the antenna
# checks add to the gate area of every net that has a diode. One diode then
# hid nets whose ratio was eight times the limit at an SRAM pin. The diode
# keeps its diffusion area, as in the platform's view.
set kept {}
set macro ""
set removed 0
foreach line [split [read_file $cell_lef] \n] {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    if {$macro eq "sky130_fd_sc_hd__diode_2" && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
        incr removed
        continue
    }
    lappend kept $line
}
if {$removed != 1} { fail "diode_2: expected 1 gate area in the cell LEF, found $removed" }
write_file [file join $out lef sky130_fd_sc_hd.lef] [join $kept \n]

# ----------------------------------------------------------------------------
#  SRAM Liberty without the address and mask slew limit
# ----------------------------------------------------------------------------
# The 0.04 ns limit on addr0, addr1 and wmask0 is met by no cell at the slow
# corner and stops the repair of every other net. The SDC sets the limit the
# flow works to, and sign-off holds these pins to the same limit by a written
# exception.
foreach sram $srams {
    set text [read_file [file join $sram_dir lib ${sram}_TT_1p8V_25C.lib]]
    set kept {}
    set bus ""
    set removed 0
    foreach line [split $text \n] {
        if {[regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> name]} {
            set bus $name
        } elseif {[regexp {^\s*(pin|bus)\s*\(} $line]} {
            set bus ""
        }
        if {[regexp {^(addr0|addr1|wmask0)$} $bus]
            && [regexp {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $line]} {
            incr removed
            continue
        }
        lappend kept $line
    }
    if {$removed != 3} { fail "$sram: expected 3 pin slew limits in its Liberty, found $removed" }
    write_file [file join $out lib ${sram}_TT_1p8V_25C.lib] [join $kept \n]
}

# ----------------------------------------------------------------------------
#  Cell lists
# ----------------------------------------------------------------------------
# Taken from the slow corner's Liberty.  Flip-flops and latches are found by
# their ff and latch groups, and clock gates are not counted as latches.
set cells {}
set storage {}
set gates {}
set cell ""
set handle [open [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib] r]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
        lappend cells $cell
    } elseif {[regexp {^\s*(ff|latch)\s*\(} $line]} {
        dict set storage $cell 1
    } elseif {[regexp {clock_gating_integrated_cell} $line]} {
        dict set gates $cell 1
    }
}
close $handle
if {[llength $cells] < 400} { fail "only [llength $cells] cells read from the slow Liberty" }

set dont_use {}
set clock_cells {}
foreach cell [lsort $cells] {
    set low_power [string match *__lpflow_* $cell]
    set probe     [string match *__probe* $cell]
    set weak_flop [expr {[dict exists $storage $cell] && ![dict exists $gates $cell]
                         && [string match *_1 $cell]}]
    if {$low_power || $probe || $weak_flop} {
        lappend dont_use $cell
    } elseif {[string match *__clk* $cell]} {
        lappend clock_cells $cell
    }
}
if {![llength $dont_use] || ![llength $clock_cells]} { fail "a cell list came out empty" }

set lists [dict create \
    dont_use.txt    [list "low-power-flow, probe and drive-1 flip-flop and latch cells" $dont_use] \
    clock_cells.txt [list "clock buffers and inverters for the clock tree" $clock_cells]]

set stale {}
dict for {name entry} $lists {
    lassign $entry about names
    set text "# Generated by flow/tech/setup.tcl ($about); run it with -update to change\n"
    append text [join $names \n] \n
    write_file [file join $out $name] $text
    set committed [file join $here $name]
    if {$update} {
        write_file $committed $text
    } elseif {![file exists $committed] || [read_file $committed] ne $text} {
        lappend stale $name
    }
}
if {[llength $stale]} {
    fail "out of date with the PDK: [join $stale {, }] in flow/tech; rerun with -update and review the change"
}

puts "techsetup: [llength $dont_use] cells not to use, [llength $clock_cells] clock cells, views in $out"
