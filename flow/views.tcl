# ============================================================================
#  views.tcl : hand-off abstract, netlists, GDS and parasitics
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $pnr(threads)

set from  [setting_from_env PNR_VIEWS_FROM 12_final]
set views [setting_from_env PNR_VIEWS_OUT [file join $pnr(build) views]]
set work  [file join $views work]
file mkdir $work

read_db [stage_db $from]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc write_text {path text} {
    set handle [open $path.new w]
    fconfigure $handle -translation lf
    puts -nonewline $handle $text
    close $handle
    file rename -force $path.new $path
}

proc microns {value} {
    set text [format %.3f [expr {double($value) / $::dbu}]]
    regsub {\.?0+$} $text "" text
    return $text
}

# ----------------------------------------------------------------------------
#  Netlists
# ----------------------------------------------------------------------------
write_verilog [file join $views $pnr(top).v]
write_verilog -include_pwr_gnd [file join $views $pnr(top)_pwr.v]

# ----------------------------------------------------------------------------
#  GDS and parasitics
# ----------------------------------------------------------------------------
# The final stage has already merged the kit's cell and SRAM layouts into
# its GDS and extracted each RC corner, so these are copies.
file copy -force [file join $pnr(out) $from.gds] [file join $views $pnr(top).gds]
foreach {corner extraction} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    file copy -force [file join $pnr(out) $from.$extraction.spef] [file join $views $pnr(top)_$corner.spef]
}

# ----------------------------------------------------------------------------
#  Keep-out
# ----------------------------------------------------------------------------
# The keep-out reaches from the core's northeast corner out to the die's, as
# the floorplan drew it. Every layer of the database must be obstructed
# there, or the layout no longer matches the settings.
set reach [list \
    [expr {[$core xMax] - round($pnr(keepout_size) * $dbu)}] \
    [expr {[$core yMax] - round($pnr(keepout_size) * $dbu)}] \
    [$die xMax] [$die yMax]]

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $reach} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach name $pnr(metal_layers) {
    if {$name ni $blocked} { error "views: $name is not obstructed over the keep-out in $from" }
}

# ----------------------------------------------------------------------------
#  Abstract
# ----------------------------------------------------------------------------
# Pins, antenna figures and supply straps come from the abstract writer. Its
# obstruction covers the whole die on every layer, keep-out and pins too, so
# it is replaced below.
set raw [file join $work $pnr(top).lef]
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set text [read $handle]
close $handle
file delete $raw

# The obstruction covers li1 to met4 over the die less the keep-out. Each
# signal pin is cut out of its own layer with the layer's spacing around it,
# so that the top can reach the pin from the die edge.
set obstruction_layers {li1 met1 met2 met3 met4}
set obstruction "  OBS\n"
foreach name $obstruction_layers {
    set layer [$tech findLayer $name]
    set shape [odb::subtractSet \
        [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        [odb::newSetFromRect {*}$reach]]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                set pin [odb::bloatSet [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$layer getSpacing]]
                set shape [odb::subtractSet $shape $pin]
            }
        }
    }
    set rects [lmap rect [odb::getRectangles $shape] { list [$rect yMin] [$rect xMin] [$rect xMax] [$rect yMax] }]
    append obstruction "    LAYER $name ;\n"
    foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $rects]] {
        lassign $rect ymin xmin xmax ymax
        append obstruction "      RECT [microns $xmin] [microns $ymin] [microns $xmax] [microns $ymax] ;\n"
    }
}
append obstruction "  END\n"

set start [string first "\n  OBS\n" $text]
set end   [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} { error "views: the abstract has no obstruction block" }
set text [string replace $text $start+1 $end+6 $obstruction]

if {![regsub {\n(  SIZE [^\n]*\n)} $text "\n\\1  SYMMETRY X Y ;\n" text]} {
    error "views: the abstract has no SIZE"
}

# The writer's own stamp gives way to the project's header.
regsub {^(#[^\n]*\n)+} $text "" text
set rule "# [string repeat = 76]"
set header [join [list \
    $rule \
    "#  $pnr(top).lef : block abstract, generated by make views (flow/views.tcl)" \
    $rule \
    "" \
    "# Pins and antenna figures as routed. li1 to met4 are obstructed over the" \
    "# die except at the pins and over the northeast keep-out, which no layer" \
    "# of the block uses. The met5 straps are the VPWR and VGND pins." \
    "" ""] "\n"]
write_text [file join $views $pnr(top).lef] $header$text

puts [format "views: abstract %s x %s um, keep-out from (%s, %s)" \
    [microns [$die dx]] [microns [$die dy]] [microns [lindex $reach 0]] [microns [lindex $reach 1]]]
