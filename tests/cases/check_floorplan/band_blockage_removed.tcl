# Breaks m7_band_blockages: the routing blockage over the third reserved band is deleted
# Input: 3_place.odb
# Run: ODB=@

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]

# the third band starts 24.576 um from the die's west edge
set removed 0
foreach obstruction [$block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    if {[$obstruction_box getTechLayer] ne $m7} continue
    if {[$obstruction_box xMin] <= 25 * $dbu && [$obstruction_box xMax] >= 28 * $dbu} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {!$removed} { error "no M7 blockage over x 25 to 28 um" }
puts "removed $removed M7 blockages"
write_db $::env(ODB_OUT)
