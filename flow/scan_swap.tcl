# ============================================================================
#  scan_swap.tcl : flip-flops to their scan equivalents
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $pnr(threads)
read_db [stage_db 1_floorplan]

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Shared nets
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm $pnr(scan_enable_port)] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $pnr(scan_enable_port)]
    [$block findBTerm $pnr(scan_enable_port)] connect $scan_enable
}

# Every scan-data pin is held low by one tie cell until the chains are
# stitched after the first global placement.
set tie [odb::dbInst_create $block [$db findMaster $pnr(scan_tie_master)] scan_data_tie]
set tie_net [odb::dbNet_create $block scan_data_tie_lo]
[$tie findITerm LO] connect $tie_net

# ----------------------------------------------------------------------------
#  Swap
# ----------------------------------------------------------------------------
# The scan masters carry the pins of the plain ones plus SCD and SCE, so each
# flip-flop is rebuilt under its own name with the same connections.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {__(e?)df} [$master getName] {__s\1df} scan_name]} continue
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        lappend kept [$master getName]
        continue
    }

    set name  [$inst getName]
    set pins  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $tie_net
    incr swapped
}

puts "scan_swap: $swapped flip-flops swapped"
if {[llength $kept]} {
    error "scan_swap: no scan equivalent for [lsort -unique $kept]"
}

# ----------------------------------------------------------------------------
#  Test enables of clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of each clock gate that it infers low.
# Shift must clock every register, so each such pin, found as a clock gate's
# SCE held by a tie cell, takes the scan enable; tie cells left without a
# load go.
proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {__conb_} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set opened 0
set ties {}
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    set test  [$inst findITerm SCE]
    if {$gated eq "NULL" || $test eq "NULL"} continue
    set net [$test getNet]
    if {$net eq "NULL"} {
        error "scan_swap: clock gate [$inst getName] has no test enable"
    }
    if {$net eq $scan_enable} continue
    set tie [tie_driver $net]
    if {$tie eq ""} {
        error "scan_swap: clock gate [$inst getName] has its test enable on [$net getName], neither tied nor the scan enable"
    }
    $test disconnect
    $test connect $scan_enable
    lappend ties $tie
    incr opened
}
foreach tie [lsort -unique $ties] {
    set loads 0
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
    }
    if {!$loads} {
        set nets [lmap iterm [$tie getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]} }]
        odb::dbInst_destroy $tie
        foreach net $nets { if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net } }
    }
}
puts "scan_swap: $opened clock gates given the scan enable as test enable"

save_stage 2_scan_swap
