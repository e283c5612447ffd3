# ============================================================================
#  picture.tcl : layout picture of a stage DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage   [setting_from_env PNR_PICTURE_STAGE 8_detail_place]
set picture [setting_from_env PNR_PICTURE [file join $pnr(out) pictures $stage.png]]

read_lef $pnr(tech_lef)
read_lef $pnr(cell_lef)
foreach lef $pnr(macro_lefs) { read_lef $lef }
read_def [file join $pnr(out) $stage.def]

# The supply grid covers the cells at this scale, so it is left out. The
# congestion view shows the placement's wiring estimate instead of the nets.
set options [list {Nets/Power false} {Nets/Ground false}]
if {[setting_from_env PNR_PICTURE_CONGESTION 0]} {
    lappend options {Nets/Signal false} [list "Heat Maps/Estimated Congestion (RUDY)" true]
}
set arguments {}
foreach option $options { lappend arguments -display_option $option }
file mkdir [file dirname $picture]
save_image -resolution $pnr(picture_resolution) {*}$arguments $picture
