# ============================================================================
#  views_check.tcl : hand-off abstract and models read back
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set views   [setting_from_env PNR_VIEWS_OUT [file join $pnr(build) views]]
set lef     [setting_from_env PNR_VIEWS_LEF [file join $views $pnr(top).lef]]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

set faults {}
proc fault {text} {
    lappend ::faults $text
    if {[llength $::faults] <= 20} { puts "views-check: $text" }
}

read_lef $pnr(tech_lef)
read_lef $lef
set master [[ord::get_db] findMaster $pnr(top)]
if {$master eq "NULL"} { error "views-check: $lef has no macro $pnr(top)" }

set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# ----------------------------------------------------------------------------
#  Keep-out
# ----------------------------------------------------------------------------
# The floorplan rounds the die margin up to whole sites and rows.
set margin_x [expr {round(ceil($pnr(die_margin) / $pnr(site_width)) * $pnr(site_width) * $dbu)}]
set margin_y [expr {round(ceil($pnr(die_margin) / $pnr(row_height)) * $pnr(row_height) * $dbu)}]
set keepout  [expr {round($pnr(keepout_size) * $dbu)}]
set reach    [list [expr {$width - $margin_x - $keepout}] [expr {$height - $margin_y - $keepout}] $width $height]

proc overlaps {box} {
    lassign $::reach xmin ymin xmax ymax
    expr {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin}
}

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------
set edge_layers [dict create left $pnr(pin_hor_layer) right $pnr(pin_hor_layer) \
                             bottom $pnr(pin_ver_layer) top $pnr(pin_ver_layer)]
set counts [dict create left 0 right 0 bottom 0 top 0]
set signal_pins {}
set prefixes_seen {}

foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {![llength $boxes]} { fault "$name has no shape" ; continue }

    if {$type in {POWER GROUND}} {
        set expected [dict get {POWER VPWR GROUND VGND} $type]
        if {$name ne $expected} { fault "supply pin $name of type $type, expected $expected" }
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "met5"} { fault "$name has a shape on [[$box getTechLayer] getName]" }
            if {[overlaps $box]} { fault "$name reaches into the keep-out" }
        }
        continue
    }

    lappend signal_pins $name
    set edge ""
    foreach {prefix side} $pnr(pin_edges) {
        if {[string match $prefix* $name]} { set edge $side; dict set prefixes_seen $prefix 1; break }
    }
    if {$edge eq ""} { fault "$name has no planned edge in the settings"; continue }

    foreach box $boxes {
        set found [expr {[$box yMin] == 0 ? "bottom" :
                         [$box xMin] == 0 ? "left" :
                         [$box xMax] == $width ? "right" :
                         [$box yMax] == $height ? "top" : "inside"}]
        set layer [[$box getTechLayer] getName]
        if {$found ne $edge} { fault "$name is on the $found edge, planned $edge" }
        if {$layer ne [dict get $edge_layers $edge]} { fault "$name is on $layer, planned [dict get $edge_layers $edge]" }
        if {[overlaps $box]} { fault "$name lies in the keep-out" }
    }
    dict incr counts $found
}
foreach {prefix side} $pnr(pin_edges) {
    if {![dict exists $prefixes_seen $prefix]} { fault "no pin starts with $prefix" }
}

# ----------------------------------------------------------------------------
#  Obstructions
# ----------------------------------------------------------------------------
# li1 to met4 cover the die less the keep-out, bar the pin openings. Nothing
# else is obstructed, so the top keeps met5 between the straps.
set covered [dict create]
proc covered {layer} {
    expr {[dict exists $::covered $layer] ? [dict get $::covered $layer] : 0.0}
}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni {li1 met1 met2 met3 met4}} { fault "obstruction on $layer" }
    if {[overlaps $box]} { fault "obstruction on $layer in the keep-out" }
    dict set covered $layer [expr {[covered $layer] + double([$box getDX]) * [$box getDY]}]
}
set free [expr {double($width) * $height - double($keepout + $margin_x) * ($keepout + $margin_y)}]
foreach layer {li1 met1 met2 met3 met4} {
    set share [expr {[covered $layer] / $free}]
    if {$share < 0.999} { fault [format "%s covers %.2f%% of the die less the keep-out" $layer [expr {100 * $share}]] }
}

# ----------------------------------------------------------------------------
#  Models
# ----------------------------------------------------------------------------
# Each corner's model has exactly the abstract's signal pins.
foreach corner $corners {
    set lib [file join $views $pnr(top)_$corner.lib]
    read_liberty $lib
    set cell [get_lib_cells -quiet $pnr(top)_$corner/$pnr(top)]
    if {$cell eq ""} { fault "$lib has no cell $pnr(top)"; continue }
    set names {}
    foreach pin [get_lib_pins -quiet $pnr(top)_$corner/$pnr(top)/*] {
        set name [get_name $pin]
        if {[regexp {^[^\[]+$} $name] && [llength [get_lib_pins -quiet $pnr(top)_$corner/$pnr(top)/$name\[*\]]]} continue
        lappend names $name
    }
    set missing [lmap name $signal_pins { expr {$name in $names ? [continue] : $name} }]
    set extra   [lmap name $names { expr {$name in $signal_pins ? [continue] : $name} }]
    if {[llength $missing]} { fault "$corner model lacks [llength $missing] pins: [lrange [lsort $missing] 0 4]" }
    if {[llength $extra]}   { fault "$corner model has [llength $extra] pins not in the abstract: [lrange [lsort $extra] 0 4]" }
}

puts [format "views-check: %s x %s um, %d signal pins: left %d, right %d, bottom %d, top %d" \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength $signal_pins] \
    [dict get $counts left] [dict get $counts right] [dict get $counts bottom] [dict get $counts top]]
if {[llength $faults]} {
    error "views-check: [llength $faults] faults in the views"
}
puts "views-check: abstract and models agree with the settings"
