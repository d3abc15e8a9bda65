# Breaks pin_sides pin_groups: fill_req_valid moves to the west edge, and pipe 0's ld_valid to the south end of it
# Input: 3_place.odb
# Run: ODB=@

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The pin keeps its layer and size and is put against the west edge at height y (um).
proc move_west {name y} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set bpin [lindex [$bterm getBPins] 0]
    set pin_box [lindex [$bpin getBoxes] 0]
    set layer [$pin_box getTechLayer]
    set width [$pin_box getDX]
    set height [$pin_box getDY]
    if {$width < $height} { lassign [list $height $width] width height }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set y0 [expr {int($y * $::dbu)}]
    odb::dbBox_create $bpin $layer [$::die xMin] $y0 [expr {[$::die xMin] + $width}] [expr {$y0 + $height}]
    $bpin setPlacementStatus PLACED
    puts "$name on [$layer getName] at the west edge, y $y um"
}

move_west fill_req_valid 120.0
move_west {ld_valid[0]} 10.0
write_db $::env(ODB_OUT)
