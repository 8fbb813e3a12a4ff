# ----------------------------------------------------------------------------
# image.tcl
# Picture of the placed top
# ----------------------------------------------------------------------------
read_db $::env(BUILD_DIR)/3_place.odb

# The picture is drawn without a display. The supply grid would hide the
# cells, so it is left out. At 0.2 um a pixel the cells still show.
set ::env(QT_QPA_PLATFORM) offscreen
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.2 {*}$options $::env(BUILD_DIR)/rast_top.png
