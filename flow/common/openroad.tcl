# ----------------------------------------------------------------------------
# openroad.tcl
# OpenROAD session: corners and libraries
# ----------------------------------------------------------------------------
source [file dirname [info script]]/kit.tcl

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# ============================================================================
# Corners and libraries
# ============================================================================
# Setup closes at SS and hold at FF. A session that writes a timing view
# loads its one corner alone, since several loaded corners mix the clock-to-
# output times of the views.
set corners {ss ff}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set corners $::env(CORNERS)
}
source $kit_dir/liberty_suppressions.tcl

# The kit describes some XOR arcs with other timing groups at FF than at SS
suppress_message STA 1111
define_corners {*}$corners

foreach corner $corners {
    foreach lib [kit_libs [string toupper $corner]] {
        read_liberty -corner $corner $lib
    }
    if {$level eq "rast_top"} {
        foreach lib $kit_macro_libs {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::env(TILE_VIEWS)/rast_tile.$corner.lib
    }
}
