# Utilization fault for the target check

set block [ord::get_db_block]

# Add 2,000 copies of the first scan flop, about 700 um2 of cells
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set master [$inst getMaster]
    break
  }
}
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $master extra_flop_$index
}
