# Breaks m7_bands_empty: a new signal net puts an M7 patch into the second reserved band and an M6-M7 via into the third
# Input: 3_place.odb
# Run: ODB=@ FLOORPLAN_ODB=2_floorplan.odb

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

set via NULL
foreach candidate [$tech getVias] {
    if {[$candidate getBottomLayer] eq $m6 && [$candidate getTopLayer] eq $m7} {
        set via $candidate
        break
    }
}
if {$via eq "NULL"} { error "no M6-M7 via in the technology" }

set net [odb::dbNet_create $block bad_m7_shapes]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]

# patch from x 11 um, outside the bands, to x 13 um
$encoder newPath $m7 ROUTED
$encoder addPoint [expr {11 * $dbu}] [expr {100 * $dbu}]
$encoder addRect 0 -16 [expr {2 * $dbu}] 16

# via at x 26 um
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {26 * $dbu}] [expr {100 * $dbu}]
$encoder addTechVia $via
$encoder end

puts "bad_m7_shapes: M7 patch from x 11.000 to 13.000 um and [$via getName] at x 26.000 um, both at y 100.000 um"
write_db $::env(ODB_OUT)
