# ============================================================================
#  clock_report.tcl : skew and insertion delay of the routed trees
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $pnr(threads)

set stage [setting_from_env PNR_CLOCK_STAGE 12_final]

read_db [stage_db $stage]
define_corners slow fast
foreach lib $pnr(libs) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {ss_100C_1v60 ff_n40C_1v95} $lib]
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Routed stages are read with their extraction. Earlier stages have none
# and are timed on placement estimates, which the report title states.
set rc [dict create slow max fast min]
set extracted 1
dict for {corner extraction} $rc {
    if {![file exists [file join $pnr(out) $stage.$extraction.spef]]} { set extracted 0 }
}
if {$extracted} {
    dict for {corner extraction} $rc {
        read_spef -corner $corner [file join $pnr(out) $stage.$extraction.spef]
    }
    set parasitics "routed and extracted (slow: maximum RC, fast: minimum RC)"
} elseif {[scan $stage %d number] == 1 && $number >= 11} {
    error "clock_report: no extraction of the routed stage $stage"
} else {
    set_routing_layers -signal $pnr(signal_layers) -clock $pnr(clock_layers)
    estimate_parasitics -placement
    set parasitics "on placement estimates"
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Latency of a clock pin
# ----------------------------------------------------------------------------
# Rising-edge arrival at the pin, midway between early and late, in ns.
proc latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2.0}
}

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# ----------------------------------------------------------------------------
#  Sinks
# ----------------------------------------------------------------------------
# SRAM clock pins are listed apart, each with the registers that it is timed
# against: read capture for port 1, launch and capture for port 0.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach port {0 1} {
        set cells [get_fanout -from [get_pins -quiet $name/dout$port*] -endpoints_only -only_cells]
        if {$port == 0} {
            lappend cells {*}[get_fanin -startpoints_only -only_cells \
                -to [get_pins -quiet [list $name/addr0* $name/din0* $name/wmask0* $name/web0 $name/csb0]]]
        }
        set registers {}
        foreach cell $cells {
            if {[get_full_name $cell] eq $name} continue
            foreach pin [get_pins -quiet -of_objects $cell] {
                if {[get_property $pin is_register_clock]} { lappend registers [get_full_name $pin] }
            }
        }
        dict set sram_pins "$name/clk$port" [lsort -unique $registers]
    }
}

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------
set lines [list "Clock trees of $stage, $parasitics" ""]
lappend lines [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks "min ns" "mean ns" "max ns" "skew ns"]
set late_lines {}
set pclk_pins [dict create]
foreach clock {core_clk pclk} {
    set pins [get_pins -quiet [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] { get_full_name $pin }]]
    set registers [lsearch -all -inline -not -regexp [lmap pin $pins { get_full_name $pin }] {/clk[01]$}]
    if {$clock eq "pclk"} { foreach pin $registers { dict set pclk_pins $pin 1 } }
    foreach corner {slow fast} {
        set pairs {}
        foreach pin $registers {
            set value [latency [get_pins $pin] $clock $corner]
            if {$value ne ""} {
                lappend pairs [list $pin $value]
                dict set arrival $corner $pin $value
            }
        }
        if {![llength $pairs]} { error "clock_report: no register of $clock has a latency at $corner" }
        lassign [stats [lmap pair $pairs { lindex $pair 1 }]] low mean high
        lappend lines [format "%-10s %-6s %7d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $pairs] \
            $low $mean $high [expr {$high - $low}]]
        dict set means $clock $corner $mean
        dict set skews $clock $corner [list [expr {$high - $low}]]
        foreach pair [lrange [lsort -real -decreasing -index 1 $pairs] 0 2] {
            lappend late_lines [format "%-10s %-6s %9.3f  %s" $clock $corner [lindex $pair 1] [lindex $pair 0]]
        }
    }
}

lappend lines "" "Latest sinks of each tree" {*}$late_lines

# ----------------------------------------------------------------------------
#  Branches behind clock gates
# ----------------------------------------------------------------------------
# Each register is traced up through the tree's buffers and inverters to the
# clock gate that drives its branch, or to the port for an ungated register.
proc branch_of {net} {
    global branch_cache
    set name [$net getName]
    if {[info exists branch_cache($name)]} { return $branch_cache($name) }
    set result ""
    if {[llength [$net getBTerms]]} {
        set result "ungated"
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *dlclkp* $master]} {
                set result [$inst getName]
            } elseif {[regexp {__(clk)?(dly)?(buf|inv)} $master]} {
                set input [$inst findITerm A]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} { set result [branch_of [$input getNet]] }
            }
        }
    }
    set branch_cache($name) $result
    return $result
}

set branches [dict create]
dict for {pin value} [dict get $arrival slow] {
    if {[dict exists $pclk_pins $pin]} continue
    lassign [split $pin /] inst_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set branch [branch_of [$clock_pin getNet]]
    if {$branch eq ""} { set branch "other" }
    dict lappend branches $branch $value
}
set core_mean [dict get $means core_clk slow]
lappend lines "" "core_clk branches at slow, against the mean of all its registers ([format %.3f $core_mean] ns)"
lappend lines [format "%7s %9s %9s %9s %9s  %s" sinks "min ns" "mean ns" "max ns" "offset ns" branch]
foreach branch [lsort [dict keys $branches]] {
    set values [dict get $branches $branch]
    lassign [stats $values] low mean high
    lappend lines [format "%7d %9.3f %9.3f %9.3f %9.3f  %s" [llength $values] $low $mean $high \
        [expr {$mean - $core_mean}] $branch]
}

lappend lines "" "SRAM clock pins against their own registers (port 1: read capture, port 0: launch and capture)"
lappend lines [format "%-6s %9s %9s %9s %6s  %s" corner "pin ns" "own ns" "offset ns" regs pin]
dict for {pin registers} $sram_pins {
    foreach corner {slow fast} {
        set value [latency [get_pins $pin] core_clk $corner]
        if {$value eq ""} {
            lappend lines [format "%-6s %9s %9s %9s %6s  %s" $corner "no clock" - - - $pin]
            continue
        }
        set own {}
        foreach register $registers {
            if {[dict exists $arrival $corner $register]} { lappend own [dict get $arrival $corner $register] }
        }
        set reference [expr {[llength $own] ? [lindex [stats $own] 1] : [dict get $means core_clk $corner]}]
        lappend lines [format "%-6s %9.3f %9.3f %9.3f %6d  %s" $corner $value $reference \
            [expr {$value - $reference}] [llength $own] $pin]
    }
}

# ----------------------------------------------------------------------------
#  Targets
# ----------------------------------------------------------------------------
# The specification's clock targets (Section 11.3), which the block's
# settings give: routed core_clk skew over all core registers and mean
# insertion delay, both at the slow corner. scripts/check_clock_targets.py
# judges these lines of the final stage's report.
set skew [expr {[lindex [dict get $skews core_clk slow] 0]}]
set mean [dict get $means core_clk slow]
set missed 0
lappend lines "" "Targets of core_clk at slow"
foreach {figure value target} [list "skew" $skew $pnr(clock_skew_target) \
                                    "mean insertion delay" $mean $pnr(clock_insertion_target)] {
    set verdict [expr {$value <= $target + 1e-9 ? "met" : "MISSED"}]
    if {$verdict ne "met"} { incr missed }
    lappend lines [format "%-22s %7.3f ns against %7.3f ns  %s" $figure $value $target $verdict]
}
lappend lines "clock targets: $missed of 2 missed"

set report [file join $pnr(out) reports ${stage}_clocks.rpt]
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
