# Breaks tlb_macros tag_macro data_macros: one macro of each kind is mirrored, so its pins face away from its logic
# Input: 3_place.odb
# Run: ODB=@

read_db $::env(ODB_IN)
set block [ord::get_db_block]

foreach {name orient} {u_pipe1.u_tlb0.u_macro MY u_backend.u_correction.u_tag.u_macro R0 u_backend.u_correction.u_data1.u_macro MY} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no macro $name" }
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    puts "$name now $orient"
}
write_db $::env(ODB_OUT)
