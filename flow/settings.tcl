# ============================================================================
#  settings.tcl : layout stage settings
# ============================================================================

# ----------------------------------------------------------------------------
#  Design and inputs
# ----------------------------------------------------------------------------
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set pnr(root)                [file normalize [file join [file dirname [info script]] ..]]
set pnr(build)               [setting_from_env PNR_BUILD   [file join $pnr(root) build]]
set pnr(out)                 [setting_from_env PNR_OUT     [file join $pnr(build) pnr]]
set pnr(threads)             [setting_from_env PNR_THREADS 4]
set pnr(seed)                [setting_from_env PNR_SEED    1]

# Run-time copies of the kit views when the technology set-up has run,
# else the kit's own files. The technology LEF always comes from the kit,
# because a copy that shares its base name with the cell LEF makes two
# libraries of one name, and the database then cannot be saved.
set pnr(pdk)                 [file join [setting_from_env PDK_ROOT /opt/pdk] [setting_from_env PDK sky130A] libs.ref]
set pnr(tech_dir)            [file join $pnr(build) tech]
set pnr(corner)              ss_100C_1v60
set pnr(tech_lef)            [file join $pnr(pdk) sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]

# The block's own settings: outline, macros, pins, grid, scan and ports.
set pnr(block_dir)           [setting_from_env PNR_BLOCK_DIR [file join $pnr(root) block]]
source [file join $pnr(block_dir) settings.tcl]
set pnr(netlist)             [setting_from_env PNR_NETLIST [file join $pnr(build) synth $pnr(top).v]]
set pnr(sdc)                 [setting_from_env PNR_SDC     [file join $pnr(build) synth $pnr(top).sdc]]

if {[file isdirectory [file join $pnr(tech_dir) lef]]} {
    set pnr(cell_lef)        [file join $pnr(tech_dir) lef sky130_fd_sc_hd.lef]
    set pnr(macro_lefs)      [lmap m $pnr(sram_masters) { file join $pnr(build) block lef $m.lef }]
    set pnr(libs)            [list [file join $pnr(tech_dir) lib sky130_fd_sc_hd__$pnr(corner).lib]]
    foreach m $pnr(sram_masters) { lappend pnr(libs) [file join $pnr(tech_dir) lib ${m}_TT_1p8V_25C.lib] }
    set pnr(dont_use_file)   [file join $pnr(tech_dir) dont_use.txt]
} else {
    set pnr(cell_lef)        [file join $pnr(pdk) sky130_fd_sc_hd lef sky130_fd_sc_hd.lef]
    set pnr(macro_lefs)      [lmap m $pnr(sram_masters) { file join $pnr(pdk) sky130_sram_macros lef $m.lef }]
    set pnr(libs)            [list [file join $pnr(pdk) sky130_fd_sc_hd lib sky130_fd_sc_hd__$pnr(corner).lib]]
    foreach m $pnr(sram_masters) { lappend pnr(libs) [file join $pnr(pdk) sky130_sram_macros lib ${m}_TT_1p8V_25C.lib] }
    set pnr(dont_use_file)   ""
}

# Layer RC for estimates: the block's own fitted table once it exists.
set pnr(layer_rc)            [file join $pnr(root) flow layer_rc.tcl]
if {![file exists $pnr(layer_rc)]} {
    set pnr(layer_rc)        [file join [setting_from_env FLOW_HOME /opt/orfs/flow] platforms sky130hd setRC.tcl]
}

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------
set pnr(site)                unithd
set pnr(row_height)          2.72
set pnr(site_width)          0.46
set pnr(tap_master)          sky130_fd_sc_hd__tapvpwrvgnd_1
set pnr(tap_distance)        14
set pnr(macro_halo)          2.0

# Tracks of the sky130hd routing grid: layer x_offset x_pitch y_offset y_pitch
set pnr(tracks) {
    li1   0.23 0.46 0.17 0.34
    met1  0.17 0.34 0.17 0.34
    met2  0.23 0.46 0.23 0.46
    met3  0.34 0.68 0.34 0.68
    met4  0.46 0.92 0.46 0.92
    met5  1.70 3.40 1.70 3.40
}
set pnr(metal_layers)        {li1 met1 met2 met3 met4 met5}

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
# A block may set its own placement density.
if {![info exists pnr(place_density)]} {
    set pnr(place_density)   0.50
}
# Areas held to a lower density in global placement: x1 y1 x2 y2 (um) and
# the density in percent, for each area. A block may set its own.
if {![info exists pnr(place_density_regions)]} {
    set pnr(place_density_regions) {}
}
set pnr(scan_tie_master)     sky130_fd_sc_hd__conb_1
set pnr(macro_pin_buffer)    sky130_fd_sc_hd__buf_4
set pnr(scan_enable_buffer)  sky130_fd_sc_hd__buf_4
set pnr(scan_enable_fanout)  24
set pnr(scan_enable_trunk_buffer) sky130_fd_sc_hd__buf_16
set pnr(scan_enable_trunk_fanout)  8
set pnr(scan_enable_span)    250
set pnr(reset_buffer)        sky130_fd_sc_hd__buf_8
set pnr(reset_inverter)      sky130_fd_sc_hd__inv_8
set pnr(reset_fanout)        24
set pnr(signal_layers)       met1-met4
set pnr(clock_layers)        met3-met4

# Cells whose npc shapes come within 0.27 um of a neighbour's when they
# abut, in sites of room on the left and right: conb_1 on both sides, and2_0
# on its left (npc.2 at its edge with o21ai and buf_1 in the first sign-off
# run).
set pnr(padded_cells) {
    sky130_fd_sc_hd__conb_1   1 1
    sky130_fd_sc_hd__and2_0   1 0
}

# ----------------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------------
# The clock pin limit is 150 ps at the typical corner, where slews are about
# 0.6 of the slow corner's, which the tree is built at.
set pnr(cts_max_slew)        0.20
set pnr(cts_clusters)        {}
# The tree builder's own skew bound. It met 0.15 ns on the gated netlist by
# padding its branches to 20 levels and 5.1 to 5.5 ns (6.3 to 6.7 ns in the
# compact derivative), and routing then spread them by 1.2 ns regardless. The
# ECO stage balances the routed leaves against their median, so the bound is
# eased to keep the insertion delay down.
set pnr(cts_max_skew)        0.45

# A clock gate whose registers span more than this, in um of width plus
# height, is copied, one copy for each group of its registers within it
# (cts.tcl); 0 copies none. A block may set its own.
if {![info exists pnr(clock_gate_reach)]} {
    set pnr(clock_gate_reach) 300
}
# Length of each stage, in um, of the rebuilt chain from a clock pin to its
# tree's first branch (cts.tcl); 0 keeps the tree builder's chain. A block
# may set its own.
if {![info exists pnr(clock_root_stage)]} {
    set pnr(clock_root_stage) 600
}
# The same for gates that clock other gates, in um; 0 copies none. A block
# may set its own. Split at the others' 300 um, the lanes' gates went to
# the foot of the block's tree and it came out 0.3 ns longer (trial CT2 in
# runs/layout_clock_targets.rst).
if {![info exists pnr(clock_gate_of_gates_reach)]} {
    set pnr(clock_gate_of_gates_reach) 0
}

# An SRAM clock pin further than this from its leaf, in microns, gets a
# repeater at the pin.
set pnr(sram_clock_reach)    200
set pnr(sram_clock_repeater) sky130_fd_sc_hd__clkbuf_8
# The buffer beside the leaf then drives the long wire to that repeater in
# this cell rather than in a copy of the leaf buffer: copies of clkbuf_4
# left 0.87 to 1.03 ns of slew at the repeaters at the slow corner in the
# first layout of commit 7230b6e.
set pnr(sram_clock_driver)   sky130_fd_sc_hd__clkbuf_16

# Electrical repair on the routed block aims this many percent under the
# slew and capacitance limits, since the nets that it changes are routed
# again afterwards: with no margin, the ECO stage found 11 slew violations
# where the final report of the stage before counted 53, and 2 outside the
# clock nets were left (first layout of commit 7230b6e).
# A block may set its own in its settings.
if {![info exists pnr(eco_electrical_margin)]} {
    set pnr(eco_electrical_margin) 20
}

# Percent under the antenna ratios to which the ECO repairs every net once
# before its own check; 0 skips that repair. A block may set its own.
if {![info exists pnr(eco_antenna_margin)]} {
    set pnr(eco_antenna_margin) 0
}

# Clock trunk nets are routed at this multiple of the default spacing; 1
# leaves them on the default rule. A block may set its own.
if {![info exists pnr(clock_trunk_spacing)]} {
    set pnr(clock_trunk_spacing) 2
}

# The ECO stage delays clock leaves that lie more than half this window, in
# ns, ahead of the median register latency, with one of these cells, in
# order of delay. At 0.30 ns the early side of the routed block ended at
# 0.16 ns ahead of the median (run G21), at the window's edge.
set pnr(clock_balance_window) 0.10
# Before that, it takes out clock buffers that only repeat the clock to one
# clock cell within pnr(clock_bypass_reach) (um), on the paths of leaves
# that lie more than pnr(clock_late_limit) (ns) after the median.
set pnr(clock_late_limit)     0.26
set pnr(clock_bypass_reach)   40.0
set pnr(clock_balance_cells) {
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2
}

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------
# Global-route layer adjustments. Set only ahead of global routing, because
# the placer reads them too and inflates the cells. They stay at zero: each
# non-zero value tried left a few gcell edges one track over at the mouth of
# the central channel or beside the decision buffers, where the detailed
# router found room.
set pnr(grt_adjustments) {
    met1 0.00
    met2 0.00
    met3 0.00
    met4 0.00
}

# Gcell edges that global routing may leave one track over capacity. The
# detailed router clears a few such edges in minutes; more, or any edge two
# tracks over, stop the stage.
set pnr(grt_overflow_edges)  10

# ----------------------------------------------------------------------------
#  Pictures
# ----------------------------------------------------------------------------
set pnr(picture_resolution)  2.0

# ----------------------------------------------------------------------------
#  Stage helpers
# ----------------------------------------------------------------------------
proc stage_db {name} { file join $::pnr(out) $name.odb }

proc read_libraries {} {
    foreach lib $::pnr(libs) { read_liberty $lib }
}

proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::pnr(sdc)
    set log [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)} $log line]} {
        error "constraint matches nothing: $line"
    }
    source $::pnr(layer_rc)
    if {$::pnr(dont_use_file) ne "" && [file exists $::pnr(dont_use_file)]} {
        set cells {}
        foreach line [split [read [set f [open $::pnr(dont_use_file)]]] "\n"] {
            set line [string trim $line]
            if {$line ne "" && ![string match "#*" $line]} { lappend cells $line }
        }
        close $f
        set_dont_use $cells
    }
}

proc load_stage {name} {
    read_db [stage_db $name]
    read_libraries
    read_constraints
}

proc save_stage {name} {
    file mkdir $::pnr(out)
    write_db [stage_db $name]
    write_def [file join $::pnr(out) $name.def]
    write_verilog [file join $::pnr(out) $name.v]
}

proc pad_cells {} {
    foreach {master left right} $::pnr(padded_cells) {
        set_placement_padding -masters $master -left $left -right $right
    }
}

# The functional constraints hold the scan enables constant, so the timer
# gives their trees no slew and repair never sizes them, while sign-off's
# electrical check judges those nets as switching (run SO2 and T13: 200
# pins over the slew limit that the flow did not see). Repair and the final
# electrical report run with the enables free; their constant values are
# put back afterwards, so that timing stays that of the functional mode.
proc free_scan_enables {} {
    set held {}
    foreach port $::pnr(scan_enable_ports) {
        set object [get_ports -quiet $port]
        if {$object eq ""} { error "scan enable port $port not found" }
        set value [sta::pin_sim_logic_value [sta::get_port_pin $object]]
        if {$value in {0 1}} {
            unset_case_analysis $object
            lappend held $port $value
        }
    }
    return $held
}

proc hold_scan_enables {held} {
    foreach {port value} $held {
        set_case_analysis $value [get_ports $port]
    }
}

proc check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
        error "timing constraints leave endpoints or clocks open"
    }
}

# Before legalization the cells are off the rails, so the grid alone is
# checked then.
proc check_supplies {{stage_is_placed 0}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins are unconnected" }
    foreach net [list $::pnr(power_net) $::pnr(ground_net)] {
        if {$stage_is_placed} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] ""]
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isPlaced]} { error "macro [$inst getName] is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] leaves the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
                && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
    }
}
