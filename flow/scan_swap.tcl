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

save_stage 2_scan_swap
