# ----------------------------------------------------------------------------
# views.tcl
# Tile abstract and timing model for the top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl

# The hand-off views come from the final database and its parasitics, and
# the quick views that CI builds come from the placed one.
set stage $::env(STAGE)
set views $::env(VIEWS_DIR)
read_db $build/$stage.odb
source [file dirname [info script]]/../common/settings.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
file mkdir $views

# ============================================================================
# Abstract
# ============================================================================
# The abstract claims M1 to M4 over the whole tile and M6 below the band.
# M5 stops at the core's north edge to leave the pins open from above, and
# the routed tile's own M5 wires to its pins are written as they lie. The
# band's routing blockage is the tile's own and is taken out, so the top
# sees the band free.
if {$::env(VIEW) eq "lef"} {
    set band_bottom [$die yMax]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            set band_bottom [expr {min($band_bottom, [$box yMin])}]
            odb::dbObstruction_destroy $obstruction
        }
    }
    set claims [list \
        M1 [$die yMax] \
        M2 [$die yMax] \
        M3 [$die yMax] \
        M4 [$die yMax] \
        M5 [$core yMax] \
        M6 $band_bottom]
    foreach {layer top} $claims {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$die xMin] [$die yMin] [$die xMax] $top
    }
    write_abstract_lef $views/rast_tile.lef

    # No M6 obstruction of the abstract may reach into the band
    set band_um [expr {$band_bottom / double($dbu)}]
    set file    [open $views/rast_tile.lef]
    set layer   ""
    set inside  0
    set blocked 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*OBS} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$inside && $layer eq "M6"
                && [regexp {RECT\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> y_top]
                && $y_top > $band_um + 0.001} {
            incr blocked
        }
    }
    close $file
    if {$blocked} {
        error "abstract has $blocked M6 obstructions above $band_um um"
    }
    puts [format "abstract: M6 open above %.3f um" $band_um]
}

# ============================================================================
# Timing model
# ============================================================================
# One corner is loaded in this session, and the constraints leave out the
# driving cell, which write_timing_model would add to every arc. The routed
# tile's model carries its clock insertion, which the top balances against.
if {$::env(VIEW) eq "liberty"} {
    set corner [lindex $corners 0]
    set ::timing_model 1
    if {$stage eq "6_final"} {
        set ::clock_tree_built 1
        read_spef $build/6_final.$corner.spef
        read_sdc constraints/rast_tile.func.sdc
        set_propagated_clock [all_clocks]
    } else {
        read_sdc constraints/rast_tile.func.sdc
        estimate_parasitics -placement
    }
    write_timing_model -library_name rast_tile_$corner -cell_name rast_tile \
        $views/rast_tile.$corner.lib

    # The model gives the tile's pins no slew limit, so the top drove the
    # tile's inputs with any slew: on m03's routed top, 767 tile inputs were
    # over 320 ps at SS, up to 975 ps on configuration nets, which no check
    # of the top saw. The kit's cell libraries limit every pin to 320 ps,
    # and each input of the model takes the same limit, so that the top
    # repairs and checks the tile's inputs as it does its own cells' pins.
    # (A library default_max_transition in the model flagged none of them.)
    set file [open $views/rast_tile.$corner.lib]
    set text [read $file]
    close $file
    set inputs [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : 320;" text]
    if {$inputs == 0} {
        error "views: no input pin in $views/rast_tile.$corner.lib"
    }
    set file [open $views/rast_tile.$corner.lib w]
    puts -nonewline $file $text
    close $file
    puts "views: slew limit of 320 ps on $inputs input pins and buses"
    puts "views: $views/rast_tile.$corner.lib from $stage"
}
