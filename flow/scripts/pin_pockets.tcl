# Routing obstructions beside the block's pins, for an edit's own router

# The abstract opens a pocket around each pin, 0.072 um wider than the pin
# and 0.072 um beyond its inner end, in which only the pin and its own wire
# may stand. The full flow's router kept the pockets clear, but revision B's
# ECO on one base ran an M4 jog 0.024 um beside two west pins. Obstructions
# on the pin's layer over the pocket's two sides, from the edge to the end of
# the pocket, keep an edit's router out while it runs.
proc block_pin_pockets {clearance_um} {
  set block [ord::get_db_block]
  set clearance [ord::microns_to_dbu $clearance_um]
  set die [$block getDieArea]
  set obstructions {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {$x0 <= [$die xMin] || $x1 >= [$die xMax]} {
          set left [expr {$x0 <= [$die xMin] ? [$die xMin] : $x0 - $clearance}]
          set right [expr {$x1 >= [$die xMax] ? [$die xMax] : $x1 + $clearance}]
          set sides [list [list $left [expr {$y0 - $clearance}] $right $y0] [list $left $y1 $right [expr {$y1 + $clearance}]]]
        } else {
          set bottom [expr {$y0 <= [$die yMin] ? [$die yMin] : $y0 - $clearance}]
          set top [expr {$y1 >= [$die yMax] ? [$die yMax] : $y1 + $clearance}]
          set sides [list [list [expr {$x0 - $clearance}] $bottom $x0 $top] [list $x1 $bottom [expr {$x1 + $clearance}] $top]]
        }
        foreach side $sides {
          lappend obstructions [odb::dbObstruction_create $block $layer {*}$side]
        }
      }
    }
  }
  return $obstructions
}

proc unblock_pin_pockets {obstructions} {
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
}
