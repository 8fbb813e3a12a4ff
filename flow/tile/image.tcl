# ----------------------------------------------------------------------------
# image.tcl
# Picture of the routed tile
# ----------------------------------------------------------------------------
read_db $::env(BUILD_DIR)/6_final.odb

# The picture is drawn without a display. The supply grid and the fill would
# hide the routing, so both are left out, and the width keeps the file small.
set ::env(QT_QPA_PLATFORM) offscreen
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/Fill\ cell} {
    lappend options -display_option [list $control false]
}
save_image -width 480 {*}$options $::env(IMAGE)
