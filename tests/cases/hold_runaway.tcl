# Delay cells under hold repair's names, about 15% of the cell area, as a
# repair that ran away would leave them.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set count [expr {int(ceil(0.15 * $area / (double([$master getWidth]) * [$master getHeight])))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master "hold[expr {900000 + $i}]"
}
puts "Added $count [$master getName] cells"
