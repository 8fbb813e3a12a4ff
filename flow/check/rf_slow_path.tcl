# ----------------------------------------------------------------------------
# rf_slow_path.tcl
# Tile copy with one slowed read path for the negative run
# ----------------------------------------------------------------------------
# Sixty buffers are strung ahead of the D input of one evaluator step
# register, which R2 feeds. They share the register's location, since only
# timing reads the copy.
read_db $::env(DB)

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set target ""
foreach inst [$block getInsts] {
    if {[string match {u_evaluator.a_pixel*} [string map {\\ {}} [$inst getName]]]} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    error "no evaluator step register in $::env(DB)"
}

set data  [$target findITerm D]
set net   [$data getNet]
lassign [$target getLocation] x y
$data disconnect
for {set index 0} {$index < 60} {incr index} {
    set inst [odb::dbInst_create $block $buffer slow_path_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block slow_path_$index]
    [$inst findITerm Y] connect $net
}
$data connect $net
puts "60 buffers ahead of [$target getName]/D"

write_db $::env(OUT)
