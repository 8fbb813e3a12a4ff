# ----------------------------------------------------------------------------
# figures_fault.tcl
# Faulted database copies for the figures' negative run
# ----------------------------------------------------------------------------
# The copy is never routed or legalized again, since only the geometry
# checks read it.
read_db $::env(DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set shift [ord::microns_to_dbu 4.0]

# A second pin box for a port, on the given edge at the die's middle
proc extra_pin {bterm layer_name edge} {
    global block tech die
    set layer [$tech findLayer $layer_name]
    set half  [expr {[$layer getWidth] / 2}]
    set bpin  [odb::dbBPin_create $bterm]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    switch $edge {
        west  { odb::dbBox_create $bpin $layer [$die xMin] [expr {$y - $half}] [expr {[$die xMin] + 4 * $half}] [expr {$y + $half}] }
        south { odb::dbBox_create $bpin $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {[$die yMin] + 4 * $half}] }
    }
    $bpin setPlacementStatus PLACED
}

if {$::env(LEVEL) eq "rast_top"} {
    # Tile 1 moved 4 um east widens the channel beside tile 0
    foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq {g_tile[1].u_tile}} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + $shift}] $y
            puts "moved [$inst getName] 4 um east"
        }
    }
    extra_pin [$block findBTerm {stamp_valid[0]}] M4 west
    puts "added a west pin to stamp_valid\[0\]"

    # An M6 wire across the middle of tile 5, below its band
    foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq {g_tile[5].u_tile}} {
            set box [$inst getBBox]
        }
    }
    set m6 [$tech findLayer M6]
    set y  [expr {([$box yMin] + [$box yMax]) / 2}]
    set y  [expr {$y - $y % [$m6 getPitch]}]
    set net [odb::dbNet_create $block fault_m6_wire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m6 ROUTED
    $encoder addPoint [expr {[$box xMin] + 1000}] $y
    $encoder addPoint [expr {[$box xMax] - 1000}] $y
    $encoder end
    puts "added an M6 wire across the middle of g_tile\[5\].u_tile"
} else {
    # Every logic cell made SLVT, and bc_valid given a pin on the south edge
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
            continue
        }
        set slvt [[ord::get_db] findMaster ${stem}SL]
        if {$slvt ne "NULL"} {
            $inst swapMaster $slvt
            incr swapped
        }
    }
    puts "made $swapped cells SLVT"
    extra_pin [$block findBTerm bc_valid] M5 south
    puts "added a south pin to bc_valid"
}

write_db $::env(OUT)
