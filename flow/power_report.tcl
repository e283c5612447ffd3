# ============================================================================
#  power_report.tcl : power of a routed stage on simulated activity
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $pnr(threads)

set stage    [setting_from_env PNR_POWER_STAGE 14_eco_final]
set out      [setting_from_env PNR_POWER_OUT [file join $pnr(build) power_report]]
set activity [setting_from_env PNR_POWER_ACTIVITY [file join $out workload.saif]]
set scope    [setting_from_env PNR_POWER_SCOPE ""]
if {$scope eq ""} { error "power_report: PNR_POWER_SCOPE names no instance of the activity file" }
file mkdir $out

# ----------------------------------------------------------------------------
#  Stage at the typical corner
# ----------------------------------------------------------------------------
# Power is signed off at the typical corner, timed on the nominal
# extraction. The SRAMs have a typical view only, which the list already names.
set corner tt_025C_1v80
read_db [stage_db $stage]
foreach lib $pnr(libs) {
    read_liberty [string map [list $pnr(corner) $corner] $lib]
}
read_spef [file join $pnr(out) $stage.nom.spef]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
#  Activity
# ----------------------------------------------------------------------------
# The simulator records the nets of the block, and read_saif matches records
# to pins only, so it finds the ports and the SRAM pins alone. The other
# nets' records are set on the pins that drive them, from which the tool
# carries them to the loads.
if {![file exists $activity]} { error "power_report: no activity file $activity" }
read_saif -scope $scope $activity

# Records of the nets of the scope, by name without the file's escapes
set handle [open $activity]
set lines [split [read $handle] "\n"]
close $handle
set records [dict create]
set depth 0
set net_depth [expr {[llength [split $scope /]] + 2}]
foreach line $lines {
    if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name high toggles]} {
        if {$depth == $net_depth} { dict set records [regsub -all {\\(.)} $name {\1}] [list $high $toggles] }
        continue
    }
    regexp {^\(DURATION\s+(\d+)\)} $line -> duration
    regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> number unit
    incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
}
if {![info exists unit] || "$number $unit" ne "1 ps"} { error "power_report: the time scale of $activity is not 1 ps" }
if {![info exists duration] || ![dict size $records]} {
    error "power_report: no net records under $scope in $activity"
}

# Records onto the driving pins, with densities per ns
set nets 0
set set_pins 0
foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
        incr nets
        set name [get_full_name $net]
        if {![dict exists $records $name]} continue
        lassign [dict get $records $name] high toggles
        set_power_activity -pins $pin -density [expr {$toggles * 1000.0 / $duration}] -duty [expr {double($high) / $duration}]
        incr set_pins
    }
}
puts "power_report: [dict size $records] net records, $set_pins of $nets driven nets set"
if {$set_pins < 0.95 * $nets} {
    error "power_report: only $set_pins of $nets driven nets have a record in $activity"
}
report_activity_annotation

# ----------------------------------------------------------------------------
#  Groups
# ----------------------------------------------------------------------------
report_power -digits 4
report_power -digits 4 > [file join $out groups.rpt]
report_power -digits 6 -format json > [file join $out groups.json]

# ----------------------------------------------------------------------------
#  Instances
# ----------------------------------------------------------------------------
# A cell counts as a clock cell when one of its outputs carries a clock.
set scene [sta::cmd_scene]
set handle [open [file join $out instances.tsv] w]
puts $handle "# stage $stage"
puts $handle "# corner $corner, nominal extraction"
puts $handle "# activity $activity, scope $scope, $set_pins of $nets driven nets recorded"
puts $handle [join {instance cell clock internal switching leakage total} "\t"]
foreach cell [get_cells *] {
    set power [sta::instance_power $cell $scene]
    if {[lindex $power 3] == 0.0} continue
    set clock 0
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        if {[get_property $pin clocks] ne ""} { set clock 1 }
    }
    puts $handle [join [list [get_full_name $cell] [get_property $cell ref_name] $clock {*}$power] "\t"]
}
close $handle

# ----------------------------------------------------------------------------
#  Clock gates
# ----------------------------------------------------------------------------
# Density in transitions per second, duty and origin of a signal. The tool
# gives the duty to three places only, which rounds a select that loads in
# one cycle of a thousand to zero, so a recorded net's figures come from its
# record.
proc activity_of {object} {
    set net [get_nets -quiet -of_objects $object]
    if {$net ni {"" NULL} && [dict exists $::records [get_full_name $net]]} {
        lassign [dict get $::records [get_full_name $net]] high toggles
        return [list [expr {$toggles * 1e12 / $::duration}] [expr {double($high) / $::duration}] saif]
    }
    get_property $object activity
}

# A gate's GCLK against its CLK gives the share of clock edges that pass it.
set handle [open [file join $out clock_gates.tsv] w]
puts $handle [join {instance cell clock_density gated_density gate_duty origin} "\t"]
foreach cell [get_cells *] {
    if {![get_property $cell is_clock_gate]} continue
    lassign [activity_of [get_pins [get_full_name $cell]/CLK]] clock_density
    lassign [activity_of [get_pins [get_full_name $cell]/GCLK]] gated_density - origin
    lassign [activity_of [get_pins [get_full_name $cell]/GATE]] - gate_duty
    puts $handle [join [list [get_full_name $cell] [get_property $cell ref_name] $clock_density $gated_density $gate_duty $origin] "\t"]
}
close $handle

# ----------------------------------------------------------------------------
#  Feedback multiplexers
# ----------------------------------------------------------------------------
# The pin that drives a signal, traced back through buffers and inverters,
# whether the signal arrives inverted, and whether a cell drives it. A signal
# from a port ends at the port.
proc signal_source {pin} {
    set inverted 0
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} { return [list "" 0 0] }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} { return [list [get_ports -quiet -of_objects $net] $inverted 0] }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_inverter]} {
            set inverted [expr {!$inverted}]
        } elseif {![get_property $cell is_buffer]} {
            return [list $driver $inverted 1]
        }
        set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
}

# A signal as a Tcl expression on value(), through the cells in front of it
# up to depth levels deep. Its other sources are leaves, numbered by name.
proc signal_expression {pin depth leaves_name} {
    upvar $leaves_name leaves
    lassign [signal_source $pin] source inverted driven
    if {$source eq ""} { return 0 }
    set expression ""
    if {$depth > 0 && $driven} {
        set cell [get_cells -of_objects $source]
        set function [get_property [get_property $source liberty_port] function]
        if {![get_property $cell is_sequential] && [regexp {^[A-Za-z0-9_()*+! ]+$} $function]} {
            set inputs {}
            foreach input [get_pins -of_objects $cell -filter "direction==input"] {
                dict set inputs [get_property [get_property $input liberty_port] name] \
                    ([signal_expression $input [expr {$depth - 1}] leaves])
            }
            regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* " && " + " || "} $function] {[dict get $inputs &]} template
            set expression [subst $template]
        }
    }
    if {$expression eq ""} {
        set name [get_full_name $source]
        if {![dict exists $leaves $name]} { dict set leaves $name [list [dict size $leaves] $source] }
        set expression "\$value([lindex [dict get $leaves $name] 0])"
    }
    expr {$inverted ? "!($expression)" : $expression}
}

# The select of a register's feedback multiplexer and the value at which it
# loads: a source for one value of which D equals Q, while for the other D
# does not depend on Q. The cell in front of D is tried alone, then with the
# cells in front of it, since synthesis often splits a multiplexer in two.
proc feedback_select {register} {
    set q [get_pins -quiet $register/Q]
    set d [get_pins -quiet $register/D]
    if {$q eq "" || $d eq ""} { return "" }
    foreach depth {1 2} {
        set leaves {}
        set expression [signal_expression $d $depth leaves]
        set count [dict size $leaves]
        if {![dict exists $leaves [get_full_name $q]] || $count > 8} continue
        set q_bit [expr {1 << [lindex [dict get $leaves [get_full_name $q]] 0]}]
        set table {}
        for {set bits 0} {$bits < (1 << $count)} {incr bits} {
            for {set index 0} {$index < $count} {incr index} { set value($index) [expr {($bits >> $index) & 1}] }
            lappend table [expr $expression]
        }
        foreach {name leaf} $leaves {
            lassign $leaf index source
            set select_bit [expr {1 << $index}]
            if {$select_bit == $q_bit} continue
            foreach hold {0 1} {
                set found 1
                for {set bits 0} {$bits < (1 << $count) && $found} {incr bits} {
                    set out [lindex $table $bits]
                    if {(($bits & $select_bit) != 0) == $hold} {
                        set found [expr {$out == (($bits & $q_bit) != 0)}]
                    } else {
                        set found [expr {$out == [lindex $table [expr {$bits ^ $q_bit}]]}]
                    }
                }
                if {$found} { return [list $source [expr {!$hold}]] }
            }
        }
    }
    return ""
}

# Registers and their selects
set handle [open [file join $out enables.tsv] w]
puts $handle [join {register cell select loading_value density duty origin} "\t"]
foreach cell [get_cells *] {
    if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
    set name [get_full_name $cell]
    set found [feedback_select $name]
    if {$found eq ""} {
        puts $handle [join [list $name [get_property $cell ref_name] - - - - -] "\t"]
        continue
    }
    lassign $found select loading_value
    lassign [activity_of $select] density duty origin
    puts $handle [join [list $name [get_property $cell ref_name] [get_full_name $select] $loading_value $density $duty $origin] "\t"]
}
close $handle
