# Breaks m7_tracks m7_band_blockages: the M7 track grid is deleted, so no band can be placed
# Input: 3_place.odb
# Run: ODB=@

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
if {$grid eq "NULL"} { error "no M7 track grid" }
odb::dbTrackGrid_destroy $grid
puts "M7 track grid deleted"
write_db $::env(ODB_OUT)
