#!/usr/bin/env tclsh
# ============================================================================
#  handoff_sdc.tcl : self-contained hand-off SDC of one mode
# ============================================================================

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/handoff_sdc.tcl MODE.sdc OUT.sdc TOP"
    exit 2
}
lassign $argv mode_file out_file top

set root [file dirname [file dirname [file normalize [info script]]]]
set mode [file rootname [file tail $mode_file]]

proc relative {path} {
    set path [file normalize $path]
    set prefix $::root/
    if {[string first $prefix $path] == 0} { return [string range $path [string length $prefix] end] }
    return $path
}

# ----------------------------------------------------------------------------
#  Commands that are written out
# ----------------------------------------------------------------------------
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
    set_timing_derate set_driving_cell set_drive set_load set_input_transition
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_case_analysis set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout set_ideal_network set_units
}
set object_commands {
    get_ports get_clocks get_pins get_cells get_nets get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers current_design
}
# Each of these needs its written reason in a comment right above it.
set exception_commands {
    set_false_path set_multicycle_path set_max_delay set_min_delay
    set_case_analysis set_disable_timing set_clock_groups
}

# ----------------------------------------------------------------------------
#  Evaluation
# ----------------------------------------------------------------------------
# The constraints run in a child interpreter in which every SDC command only
# prints itself, with variables and expressions already resolved, and every
# object query stands for its own text.
set lines    {}
set objects  [dict create]
set periods  [dict create]
set sources  {}

# Sign-off reads the layout flat, so a pin is named as instance/pin. A name
# with more levels would be a module's pin, which the flat layout lacks.
proc object_text {name args} {
    if {$name eq "get_pins"} {
        foreach word $args {
            if {[string index $word 0] eq "-"} continue
            foreach pattern $word {
                if {[regexp -all {/} $pattern] != 1} { error "get_pins $pattern names no leaf pin" }
            }
        }
    }
    set text "\[[join [concat [list $name] [lmap word $args { sdc_word $word }]] { }]\]"
    dict set ::objects $text 1
    return $text
}

proc sdc_word {word} {
    if {[dict exists $::objects $word]} { return $word }
    if {[regexp {^[-A-Za-z0-9_.*/:+]+$} $word]} { return $word }
    if {[info complete "{$word}"] && ![string match {*\\*} $word]} { return "{$word}" }
    error "cannot write the word '$word'"
}

proc write_command {name args} {
    lappend ::lines [list command $name [join [concat [list $name] [lmap word $args { sdc_word $word }]] { }]]
    if {$name ni {create_clock create_generated_clock}} { return "" }

    set at [lsearch -exact $args -name]
    if {$at < 0} { error "$name needs -name here" }
    set clock [lindex $args $at+1]
    set period [lsearch -exact $args -period]
    if {$period >= 0} { dict set ::periods $clock [lindex $args $period+1] }
    return [object_text get_clocks $clock]
}

proc clock_property {object property} {
    if {$property ne "period" || ![regexp {^\[get_clocks ([A-Za-z0-9_]+)\]$} $object -> clock]
        || ![dict exists $::periods $clock]} {
        error "get_property $object $property: only the period of one clock created above is known"
    }
    return [dict get $::periods $clock]
}

proc at_mean_arrival {clock} { list -clock $clock }

proc refuse_arrival {args} {
    error "mean_clock_arrival depends on the layout and has no plain value"
}

set sdc [interp create]
foreach name $sdc_commands {
    $sdc alias $name write_command $name
}
foreach name $object_commands {
    $sdc alias $name object_text $name
}
$sdc alias get_property clock_property
$sdc alias source source_file
foreach name {exec open socket cd exit} { $sdc hide $name }

# ----------------------------------------------------------------------------
#  Reading a file
# ----------------------------------------------------------------------------
# Comments and blank lines are kept in place. The file banner is dropped,
# because the output carries its own.
proc source_file {path} {
    set path [file normalize $path]
    if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} {
        # The clock arrival helper of sign-off: its budgets become plain ones.
        $::sdc alias at_mean_arrival at_mean_arrival
        $::sdc alias mean_clock_arrival refuse_arrival
        lappend ::lines [list comment "# Here they are plain numbers against the clock edge alone."]
        return
    }
    if {[relative $path] eq $path || ![file readable $path]} {
        error "[relative $path] lies outside the project or cannot be read"
    }
    lappend ::sources [relative $path]

    set handle [open $path]
    set text [read $handle]
    close $handle

    set previous [$::sdc eval {info script}]
    $::sdc eval [list info script $path]
    set command ""
    set banner [string match "# ====*" $text]
    foreach line [split [string trimright $text "\n"] "\n"] {
        if {$banner} {
            if {![string match "#*" $line]} { set banner 0 } else continue
        }
        if {$command eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq ""} { lappend ::lines [list blank]; continue }
            if {[string index $trimmed 0] eq "#"} { lappend ::lines [list comment $trimmed]; continue }
        }
        append command $line "\n"
        if {![info complete $command] || [regexp {(^|[^\\])(\\\\)*\\\n$} $command]} continue
        if {[catch {$::sdc eval $command} message]} {
            error "[relative $path]: $message\n    in: [string trim $command]"
        }
        set command ""
    }
    if {$command ne ""} { error "[relative $path]: unfinished command at the end" }
    $::sdc eval [list info script $previous]
}

if {[catch {source_file $mode_file} message]} {
    puts stderr "handoff_sdc: $message"
    exit 1
}

# ----------------------------------------------------------------------------
#  Layout of the output
# ----------------------------------------------------------------------------
# Runs of blank lines shrink to one.
set kept {}
foreach line $lines {
    if {[lindex $line 0] eq "blank" && ([llength $kept] == 0 || [lindex $kept end 0] eq "blank")} continue
    lappend kept $line
}
while {[llength $kept] && [lindex $kept end 0] eq "blank"} { set kept [lrange $kept 0 end-1] }

# Every exception keeps its written reason in the comment right above it.
set missing {}
for {set index 0} {$index < [llength $kept]} {incr index} {
    lassign [lindex $kept $index] kind name text
    if {$kind ne "command" || $name ni $exception_commands} continue
    if {[lindex $kept $index-1 0] ne "comment"} { lappend missing $text }
}
if {[llength $missing]} {
    puts stderr "handoff_sdc: exceptions without a written reason:"
    foreach text $missing { puts stderr "    $text" }
    exit 1
}

set rule "# [string repeat = 76]"
set output [list \
    $rule \
    "#  [file tail $out_file] : $mode mode hand-off, generated by scripts/handoff_sdc.tcl" \
    $rule \
    "" \
    "# Made from [join $sources { and }] for the block $top." \
    "# Regenerate it with make views rather than editing it." \
    ""]
foreach line $kept {
    lassign $line kind first second
    switch $kind {
        blank   { lappend output "" }
        comment { lappend output $first }
        command { lappend output $second }
    }
}

file mkdir [file dirname $out_file]
set handle [open $out_file.new w]
fconfigure $handle -translation lf
puts $handle [join $output "\n"]
close $handle
file rename -force $out_file.new $out_file
puts "handoff_sdc: wrote [relative $out_file] from [join $sources {, }]"
