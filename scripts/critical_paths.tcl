# ============================================================================
#  critical_paths.tcl : worst routed path of each critical class
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $pnr(threads)

set stage  [setting_from_env PNR_PATHS_STAGE 12_final]
set report [setting_from_env PNR_PATHS_REPORT [file join $pnr(out) reports critical_paths.rpt]]

# ----------------------------------------------------------------------------
#  Design at the slow corner
# ----------------------------------------------------------------------------
read_db [stage_db $stage]
read_libraries
read_spef [file join $pnr(out) $stage.max.spef]

# Port budgets count from the mean clock arrival of the built tree, which the
# SDC measures while it is read, so the parasitics come first.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc [file join $pnr(root) constraints func.sdc]
set log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)} $log line]} {
    error "critical_paths: constraint matches nothing: $line"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
#  Path selection and stage summary
# ----------------------------------------------------------------------------
proc objects {kind pattern} {
    set found [get_$kind -quiet $pattern]
    if {[llength $found] == 0} { error "critical_paths: no $kind match $pattern" }
    return $found
}

proc registers {pattern} { objects cells $pattern }
proc pins      {pattern} { objects pins $pattern }
proc ports     {pattern} { objects ports $pattern }

# Pin lines of the data path, from the launch to the arrival time.
proc data_path_lines {text} {
    set lines {}
    set inside 0
    foreach line [split $text "\n"] {
        if {!$inside} {
            if {[regexp {clock network delay} $line]} { set inside 1 }
            continue
        }
        if {[regexp {data arrival time} $line]} break
        if {[regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay at pin master]} {
            lappend lines [list $pin $master $delay $at]
        }
    }
    return $lines
}

proc summarize {lines} {
    set previous ""
    set first_is_cell 0
    set launched 0
    set launch 0.0
    set cells {}
    set wire 0.0
    foreach entry $lines {
        lassign $entry pin master delay
        set instance [expr {[string first / $pin] >= 0 ? [string range $pin 0 [string last / $pin]-1] : $pin}]
        if {$previous ne "" && $instance eq $previous && [string first / $pin] >= 0} {
            if {$first_is_cell && !$launched} {
                set launch $delay
                set launched 1
            } else {
                lappend cells [list $instance $master $delay]
            }
        } elseif {$previous eq ""} {
            set first_is_cell [expr {[string first / $pin] >= 0}]
        } else {
            set wire [expr {$wire + $delay}]
        }
        set previous $instance
    }
    return [list $launch $cells $wire]
}

# Placement of the instance or port behind a pin, in um, and of the pin
# itself on a macro. Database names can keep the netlist's escapes before
# brackets, which timing reports drop.
proc location {pin} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    if {[string first / $pin] < 0} {
        set term [$block findBTerm $pin]
        if {$term eq "NULL"} { return "" }
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
    }
    set name [string range $pin 0 [string last / $pin]-1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { return "" }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm [string range $pin [string last / $pin]+1 end]]
        if {$iterm ne "NULL"} { set box [$iterm getBBox] }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

set classes {}
set sections {}

proc leg {class title args} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                  -sort_by_slack {*}$args]
    if {[llength $ends] == 0} { error "critical_paths: $class, $title: no path" }
    set end [lindex $ends 0]

    with_output_to_variable text [list report_checks -path_delay max -format full \
                                      -fields {input_pin fanout capacitance slew} -digits 3 {*}$args]
    lassign [summarize [data_path_lines $text]] launch cells wire

    set slack    [get_property $end slack]
    set start    [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set arrival  [lindex [regexp -inline {(-?[\d.]+)\s+data arrival time} $text] 1]
    set required [lindex [regexp -inline {(-?[\d.]+)\s+data required time} $text] 1]
    set latency  [regexp -all -inline {(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]

    set logic 0.0
    set buffers 0
    set worst {"" "" 0.0}
    foreach cell $cells {
        lassign $cell instance master delay
        set logic [expr {$logic + $delay}]
        if {[regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)} $master]} { incr buffers }
        if {$delay > [lindex $worst 2]} { set worst $cell }
    }

    set body {}
    lappend body [format "%-14s %s" "Start" $start]
    lappend body [format "%-14s %s" "End" $endpoint]
    lappend body [format "%-14s %8.3f ns" "Slack" $slack]
    lappend body [format "%-14s %8.3f ns   required %.3f ns" "Arrival" $arrival $required]
    if {[llength $latency] == 4} {
        lappend body [format "%-14s %8.3f ns launch, %.3f ns capture" "Clock latency" \
                          [lindex $latency 1] [lindex $latency 3]]
    }
    set from [location $start]
    set to   [location $endpoint]
    if {$from ne "" && $to ne ""} {
        lassign $from x0 y0
        lassign $to x1 y1
        lappend body [format "%-14s %8.0f um from (%.0f, %.0f) to (%.0f, %.0f)" "Distance" \
                          [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $x0 $y0 $x1 $y1]
    }
    lappend body [format "%-14s %8.3f ns launch, %d cells (%d buffers or inverters) %.3f ns, wire %.3f ns" \
                      "Data path" $launch [llength $cells] $buffers $logic $wire]
    lappend body [format "%-14s %s (%s) %.3f ns" "Largest stage" \
                      [lindex $worst 0] [string map {sky130_fd_sc_hd__ ""} [lindex $worst 1]] [lindex $worst 2]]
    lappend body "Stages"
    foreach cell $cells {
        lassign $cell instance master delay
        lappend body [format "    %-58s %-12s %6.3f" $instance [string map {sky130_fd_sc_hd__ ""} $master] $delay]
    }

    global classes sections
    dict lappend classes $class [list $title $slack $start $endpoint $arrival]
    lappend sections [list $class $title [join $body "\n"] $text]
}

# ----------------------------------------------------------------------------
#  Antenna buffer read to the lanes
# ----------------------------------------------------------------------------
set class "SRAM read to the lanes"
set antenna_read    [pins {u_antenna_buffer.g_antenna*.u_sram/dout1*}]
set antenna_capture [registers {u_antenna_buffer.g_antenna*.u_bank.dout1*}]
set spine           [registers {u_broadcast.spine_*}]
set clusters        [registers {u_broadcast.cluster_*}]
set lanes           [registers {u_lane_array.g_lane*}]

leg $class "macro read into the capture registers" -through $antenna_read
leg $class "capture registers to the spine"       -from $antenna_capture -to $spine
leg $class "spine to the cluster registers"       -from $spine -to $clusters
leg $class "cluster registers into the lanes"     -from $clusters -to $lanes

# ----------------------------------------------------------------------------
#  Read-subtract-write of the residual
# ----------------------------------------------------------------------------
set class "canceller read-subtract-write"
set difference [registers {u_antenna_buffer.update_data*}]
set update     [registers {u_antenna_buffer.update_*}]
set write_pins [registers {
    u_antenna_buffer.g_antenna*.u_bank.din0_pin*
    u_antenna_buffer.g_antenna*.u_bank.addr0_held_n*
    u_antenna_buffer.g_antenna*.u_bank.write0_held*
}]
# wmask0 is tied high, so the write port is timed at its data, address and
# select pins.
set macro_write [pins {
    u_antenna_buffer.g_antenna*.u_sram/din0*
    u_antenna_buffer.g_antenna*.u_sram/addr0*
    u_antenna_buffer.g_antenna*.u_sram/csb0
    u_antenna_buffer.g_antenna*.u_sram/web0
}]

leg $class "read capture into the difference"      -from $antenna_capture -to $difference
leg $class "canceller sums into the difference"    -from [registers {u_canceller.*}] -to $difference
leg $class "difference to the write pin registers" -from $update -to $write_pins
leg $class "pin registers to the macro write port" -to $macro_write

# ----------------------------------------------------------------------------
#  Covariance
# ----------------------------------------------------------------------------
set class "covariance 8x8 products"
set covariance [registers {u_covariance.*}]

set chips       [registers {u_covariance.capture_data*}]
set terms       [registers {u_covariance.term*}]
set sums        [registers {u_covariance.acc*}]

leg $class "chip products into the terms" -from $chips -to $terms
leg $class "terms into the accumulators"  -from $terms -to $sums
leg $class "worst inside the unit"        -from $covariance -to $covariance

# ----------------------------------------------------------------------------
#  Decision buffer read to the lanes
# ----------------------------------------------------------------------------
set class "decision-buffer read to the lanes"
set decision_capture [registers {u_combiner.g_buffer*.u_buffer.dout1*}]
set window           [registers {u_combiner.dec_window*}]

leg $class "macro read into the capture registers" -through [pins {u_combiner.g_buffer*.u_sram/dout1*}]
leg $class "capture registers to the window"       -from $decision_capture -to $window
leg $class "window into the lanes"                 -from $window -to $lanes

# ----------------------------------------------------------------------------
#  Antenna and soft-symbol ports
# ----------------------------------------------------------------------------
set class "ant_ and sym_ ports"

leg $class "antenna inputs to registers" -from [ports {ant_*}]
leg $class "registers to symbol outputs" -to [ports {sym_valid sym_first sym_last sym_abort sym_data* sym_user*}]
leg $class "sym_ready to registers"      -from [ports sym_ready]

# ----------------------------------------------------------------------------
#  Clock gate enables
# ----------------------------------------------------------------------------
# A gate's clock arrives a gate and a branch ahead of its registers, so its
# enable has less of the period than a register input.
set class "clock-gate enables"
set inferred_gates [pins {clockgate*/GATE}]
set rtl_gates      [pins {*.u_*gate.u_cell/GATE}]

leg $class "enables of the gates from synthesis" -to $inferred_gates
leg $class "enables of the RTL's own gates"      -to $rtl_gates

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "Worst setup path of each critical class, $stage at $pnr(corner) with max RC"
puts $handle ""
puts $handle [format "%-36s %-40s %9s" "Class" "Leg" "Slack (ns)"]
dict for {class legs} $classes {
    foreach entry $legs {
        puts $handle [format "%-36s %-40s %9.3f" $class [lindex $entry 0] [lindex $entry 1]]
    }
}
foreach section $sections {
    lassign $section class title body text
    puts $handle ""
    puts $handle [string repeat = 78]
    puts $handle "$class: $title"
    puts $handle [string repeat = 78]
    puts $handle $body
    puts $handle ""
    puts $handle $text
}
close $handle

dict for {class legs} $classes {
    set worst [lindex [lsort -real -index 1 $legs] 0]
    puts [format "critical_paths: %-36s %8.3f ns  %s" $class [lindex $worst 1] [lindex $worst 0]]
}
puts "critical_paths: wrote $report"
