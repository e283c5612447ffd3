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

set pnr(top)                 arbroath_sic
set pnr(root)                [file normalize [file join [file dirname [info script]] ..]]
set pnr(build)               [setting_from_env PNR_BUILD   [file join $pnr(root) build]]
set pnr(out)                 [setting_from_env PNR_OUT     [file join $pnr(build) pnr]]
set pnr(netlist)             [setting_from_env PNR_NETLIST [file join $pnr(build) synth arbroath_sic.v]]
set pnr(sdc)                 [setting_from_env PNR_SDC     [file join $pnr(build) synth arbroath_sic.sdc]]
set pnr(threads)             [setting_from_env PNR_THREADS 4]
set pnr(seed)                [setting_from_env PNR_SEED    1]

# Run-time copies of the kit views when the technology set-up has run,
# else the kit's own files. The technology LEF always comes from the kit,
# because a copy that shares its base name with the cell LEF makes two
# libraries of one name, and the database then cannot be saved.
set pnr(pdk)                 [file join [setting_from_env PDK_ROOT /opt/pdk] [setting_from_env PDK sky130A] libs.ref]
set pnr(tech_dir)            [file join $pnr(build) tech]
set pnr(sram_masters)        {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set pnr(corner)              ss_100C_1v60
set pnr(tech_lef)            [file join $pnr(pdk) sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]

if {[file isdirectory [file join $pnr(tech_dir) lef]]} {
    set pnr(cell_lef)        [file join $pnr(tech_dir) lef sky130_fd_sc_hd.lef]
    set pnr(macro_lefs)      [lmap m $pnr(sram_masters) { file join $pnr(tech_dir) lef $m.lef }]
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
set pnr(util_target)         0.46
set pnr(util_growth)         0.10
set pnr(aspect)              1.4
set pnr(die_margin)          10.0
set pnr(keepout_size)        200.0
set pnr(keepout_spacing)     1.38
set pnr(tap_master)          sky130_fd_sc_hd__tapvpwrvgnd_1
set pnr(tap_distance)        14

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
#  Macros
# ----------------------------------------------------------------------------
set pnr(antenna_master)      sky130_sram_2kbyte_1rw1r_32x512_8
set pnr(decision_master)     sky130_sram_1kbyte_1rw1r_8x1024_8
# The central channel and the column gap are well over their least widths
# (150 and 60 um), because global routing overflowed along both at those.
set pnr(west_channel)        75.0
set pnr(central_channel)     260.0
set pnr(outer_channel)       60.0
set pnr(column_gap)          120.0
set pnr(edge_clearance)      15.0
set pnr(decision_channel)    150.0
set pnr(east_channel)        60.0
set pnr(antenna_lower)       R0
set pnr(antenna_upper)       MX
set pnr(decision_lower)      R0
set pnr(decision_upper)      MX

# A top edge just above a met5 strap pitch line routed where others overflowed.
set pnr(top_edge_pitch)      6.9
set pnr(top_edge_offset)     0.8

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------
set pnr(pin_hor_layer)       met3
set pnr(pin_ver_layer)       met2
set pnr(pin_corner_margin)   30.0

# prefix -> edge
set pnr(pin_edges) {
    ant_       left
    sym_       right
    apb_       bottom
    scan_      bottom
    core_clk   bottom
    core_rst_n bottom
    pclk       bottom
    presetn    bottom
}

# ----------------------------------------------------------------------------
#  Power grid
# ----------------------------------------------------------------------------
set pnr(power_net)           VPWR
set pnr(ground_net)          VGND
set pnr(rail_width)          0.48
set pnr(met4_width)          1.60
set pnr(met4_pitch)          55.2
set pnr(met4_offset)         13.8
set pnr(met5_width)          3.20
set pnr(met5_pitch)          55.2
set pnr(met5_offset)         13.8
set pnr(macro_halo)          2.0

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------
set pnr(scan_chains)         8
set pnr(scan_apb_clock)      pclk
set pnr(scan_core_clock)     core_clk
set pnr(scan_balance)        0.10
set pnr(scan_tie_master)     sky130_fd_sc_hd__conb_1
set pnr(scan_enable_buffer)  sky130_fd_sc_hd__buf_4
set pnr(scan_enable_fanout)  24

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
set pnr(place_density)       0.50
set pnr(reset_buffer)        sky130_fd_sc_hd__buf_8
set pnr(reset_inverter)      sky130_fd_sc_hd__inv_8
set pnr(reset_fanout)        24
set pnr(signal_layers)       met1-met4
set pnr(clock_layers)        met3-met4
set pnr(channel_blockage)    1
set pnr(mouth_blockage)      60.0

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
