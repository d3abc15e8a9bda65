# Breaks signal_layers: a new signal net carries a 10 um wire on M8, above the top routing layer

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]

set net [odb::dbNet_create $block bad_m8_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m8 ROUTED
$encoder addPoint [expr {20 * $dbu}] [expr {100 * $dbu}]
$encoder addPoint [expr {30 * $dbu}] [expr {100 * $dbu}]
$encoder end

puts "bad_m8_wire: M8 wire from x 20.000 to 30.000 um at y 100.000 um"
write_db $::env(ODB_OUT)
