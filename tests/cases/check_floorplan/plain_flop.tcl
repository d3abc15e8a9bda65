# Breaks scan_flops: a flop without scan is added
# Input: 3_place.odb
# Run: ODB=@

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
if {$master eq "NULL"} { error "no DFFHQNx1_ASAP7_75t_L" }
odb::dbInst_create $block $master bad_plain_flop
puts "added bad_plain_flop ([$master getName])"
write_db $::env(ODB_OUT)
