# Breaks utilization: a floorplan database whose unplaced extra buffers lift the starting figure to 58%
# Input: 2_floorplan.odb
# Run: ODB=4_cts.odb FLOORPLAN_ODB=@

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
}
set core [$block getCoreArea]
set wanted [expr {0.58 * [$core dx] * [$core dy]}]
set count [expr {int(ceil(($wanted - $area) / ([$master getWidth] * [$master getHeight])))}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master bad_fill_$i
}

puts "added $count [$master getName]"
write_db $::env(ODB_OUT)
