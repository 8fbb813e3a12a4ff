# ----------------------------------------------------------------------------
# floorplan.tcl
# Tile outline, scan flops, pins, M6 band and taps
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design rast_tile
read_sdc constraints/rast_tile.func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / [$block getDbUnitsPerMicron] ** 2}]
}
set synth_area [cell_area $block]

# ============================================================================
# Scan flops
# ============================================================================
# Each DFFHQNx* becomes the SDFHx* of the same drive and flavour. Both give
# QN = !D while SE is low, so function is kept. SE joins scan_en now, and SI
# is joined to the chain after global placement. Synchronizer flops stay
# plain, since a chain must never pass through a synchronizer.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
        continue
    }
    if {[string match *sync_stage* [$inst getName]]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_$suffix]
    set flop_name   [$inst getName]
    set scan_flop   [odb::dbInst_create $block $scan_master ${flop_name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    incr swapped
}
set scan_area [cell_area $block]
puts "scan flops: $swapped swapped, $kept synchronizer flops kept"

# ============================================================================
# Outline
# ============================================================================
# The scan netlist grew 8.4% through repair, clock tree and routing in the
# routed tile of run m02 (4,323.4 to 4,686.2 um2), and the routed tile must
# sit at 54% utilization, within half a point. The core is 1.6 times as
# wide as it is tall, with an even row count so that a mirrored copy keeps
# its rails on the top's rows, and a margin of four rows on every side.
set row_height  0.27
set site_width  0.054
set growth      1.084
set utilization 0.54
set aspect      1.6
set margin      1.08

set core_target [expr {$scan_area * $growth / $utilization}]
set core_width  [expr {sqrt($core_target * $aspect)}]
set core_height [expr {$core_target / $core_width}]
set rows        [expr {2 * int(ceil($core_height / (2 * $row_height)))}]
set sites       [expr {int(ceil($core_width / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "synthesized cell area  %9.1f um2" $synth_area]
puts [format "scan netlist area      %9.1f um2" $scan_area]
puts [format "core target            %9.1f um2  (x %.2f / %.2f)" \
    $core_target $growth $utilization]
puts [format "core                   %9.3f x %.3f um, %d rows of %d sites" \
    $core_width $core_height $rows $sites]
puts [format "die                    %9.3f x %.3f um" $die_width $die_height]
puts [format "scan netlist density   %9.1f %%" \
    [expr {100.0 * $scan_area / ($core_width * $core_height)}]]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin \
                    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
source [file dirname [info script]]/../common/settings.tcl

# ============================================================================
# Pins
# ============================================================================
# Every pin is on the north edge, which faces the spine. Broadcast and
# configuration take the west half, stamps and credits the east half, and the
# clock the middle. Pins stand on M5 tracks, evenly spaced inside each group.
set pin_layer  M5
set pin_pitch  0.048
set pin_offset 0.012
set pin_size   {0.024 0.192}
set middle     [expr {$die_width / 2}]
set clock_gap  2.0

proc place_group {ports x_start x_end} {
    global pin_layer pin_pitch pin_offset pin_size die_height
    set count [llength $ports]
    set step  [expr {($x_end - $x_start) / $count}]
    set index 0
    foreach port $ports {
        set x [expr {$x_start + ($index + 0.5) * $step}]
        set x [expr {$pin_offset + round(($x - $pin_offset) / $pin_pitch) * $pin_pitch}]
        place_pin -pin_name $port -layer $pin_layer -pin_size $pin_size \
            -location [list $x $die_height] -force_to_die_boundary
        incr index
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

set configuration [port_names {scan_in scan_en core_rst_n cfg_mode cfg_slot
                               cfg_layer cfg_scale cfg_offset_x* cfg_offset_y*}]
set broadcast     [port_names {bc_valid bc_data*}]
set stamps        [port_names {st_valid st_mask* st_x* st_y* st_tag* st_layer*
                               st_credit bc_credit bc_idle scan_out}]

set west_start $margin
set west_split [expr {$margin + 0.15 * ($middle - $clock_gap - $margin)}]
set west_end   [expr {$middle - $clock_gap}]
set east_start [expr {$middle + $clock_gap}]
set east_end   [expr {$die_width - $margin}]

place_group $configuration $west_start $west_split
place_group $broadcast     $west_split $west_end
place_group core_clk       [expr {$middle - $pin_pitch}] [expr {$middle + $pin_pitch}]
place_group $stamps        $east_start $east_end

# ============================================================================
# M6 band
# ============================================================================
# The top runs the outer tiles' stamp streams east over this tile on M6, so
# the north third of the tile's M6 tracks carries no tile wire and no strap.
set m6          [[$db getTech] findLayer M6]
set m6_tracks   [[$block findTrackGrid $m6] getGridY]
set band_tracks [expr {int(ceil([llength $m6_tracks] / 3.0))}]
set dbu         [$block getDbUnitsPerMicron]
set m6_pitch    [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]
set band_bottom [expr {[lindex $m6_tracks end-[expr {$band_tracks - 1}]] - $m6_pitch / 2}]
set band_bottom [expr {$band_bottom / double($dbu)}]
odb::dbObstruction_create $block $m6 0 [expr {round($band_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
puts [format "M6 band                %9.3f to %.3f um, %d of %d tracks" \
    $band_bottom $die_height $band_tracks [llength $m6_tracks]]

# ============================================================================
# Taps
# ============================================================================
# A tap every 25 um in each row keeps every cell well within the kit's
# 30 um of a tap.
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

write_db $build/2_floorplan.odb
