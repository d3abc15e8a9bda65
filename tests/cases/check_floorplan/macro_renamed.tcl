# Breaks macro_kind: the tag macro is renamed, so it is neither a TLB, tag nor data macro
# Input: 3_place.odb
# Run: ODB=@

read_db $::env(ODB_IN)
set inst [[ord::get_db_block] findInst u_backend.u_correction.u_tag.u_macro]
if {$inst eq "NULL"} { error "no tag macro" }
$inst rename u_backend.u_correction.u_lookup.u_macro
puts "tag macro renamed to [$inst getName]"
write_db $::env(ODB_OUT)
