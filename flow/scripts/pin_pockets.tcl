# Routing obstructions beside the block's pins, for an edit's own router

# The abstract opens a pocket around each pin, 0.072 um wider than the pin
# and 0.072 um beyond its inner end, in which only the pin and its own wire
# may stand. The full flow's router kept the pockets clear, but revision B's
# ECO on one base ran an M4 jog 0.024 um beside two west pins. Obstructions
# on the pin's layer along the pocket's two sides, from the edge to the end of
# the pocket, keep an edit's router out while it runs. Each is 0.024 um wide
# and 0.040 um from the pin: a strip of 0.032 um or more takes the wide-shape
# spacing of 0.072 um and would clash with the pin, and the pin's own vias
# overhang it by up to 0.011 um (VIA45). At the narrow spacing of 0.024 um a
# wire of another net then ends 0.088 um or more from the pin.
proc block_pin_pockets {{names {}}} {
  set block [ord::get_db_block]
  set clearance [ord::microns_to_dbu 0.064]
  set gap [ord::microns_to_dbu 0.040]
  set die [$block getDieArea]
  set obstructions {}
  foreach bterm [$block getBTerms] {
    if {$names ne {} && [$bterm getName] ni $names} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {$x0 <= [$die xMin] || $x1 >= [$die xMax]} {
          set left [expr {$x0 <= [$die xMin] ? [$die xMin] : $x0 - $clearance}]
          set right [expr {$x1 >= [$die xMax] ? [$die xMax] : $x1 + $clearance}]
          set sides [list [list $left [expr {$y0 - $clearance}] $right [expr {$y0 - $gap}]] \
                      [list $left [expr {$y1 + $gap}] $right [expr {$y1 + $clearance}]]]
        } else {
          set bottom [expr {$y0 <= [$die yMin] ? [$die yMin] : $y0 - $clearance}]
          set top [expr {$y1 >= [$die yMax] ? [$die yMax] : $y1 + $clearance}]
          set sides [list [list [expr {$x0 - $clearance}] $bottom [expr {$x0 - $gap}] $top] \
                      [list [expr {$x1 + $gap}] $bottom [expr {$x1 + $clearance}] $top]]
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

# Shapes of the given nets inside another net's pin pocket on the pin's
# layer, as {net bterm} pairs
proc pocket_intruders {net_names clearance_um} {
  set block [ord::get_db_block]
  set clearance [ord::microns_to_dbu $clearance_um]
  set die [$block getDieArea]
  set pockets {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {$x0 <= [$die xMin]} { set x0 [$die xMin]; set x1 [expr {$x1 + $clearance}] }
        if {$x1 >= [$die xMax]} { set x1 [$die xMax]; set x0 [expr {$x0 - $clearance}] }
        if {$y0 <= [$die yMin]} { set y0 [$die yMin]; set y1 [expr {$y1 + $clearance}] }
        if {$y1 >= [$die yMax]} { set y1 [$die yMax]; set y0 [expr {$y0 - $clearance}] }
        if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} {
          set x0 [expr {$x0 - $clearance}]; set x1 [expr {$x1 + $clearance}]
        } else {
          set y0 [expr {$y0 - $clearance}]; set y1 [expr {$y1 + $clearance}]
        }
        lappend pockets [list [[$box getTechLayer] getName] $x0 $y0 $x1 $y1 $bterm]
      }
    }
  }
  set found {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { continue }
    foreach shape [wire_boxes [$net getWire]] {
      lassign $shape layer a0 b0 a1 b1
      foreach pocket $pockets {
        lassign $pocket pocket_layer x0 y0 x1 y1 bterm
        if {$layer ne $pocket_layer || $a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} { continue }
        if {[$bterm getNet] eq $net} { continue }
        lappend found [list $name [$bterm getName]]
      }
    }
  }
  return [lsort -unique $found]
}

# Boxes of a wire's segments and vias, from its coded points
proc wire_boxes {wire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set point ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      if {$point ne ""} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $point xa ya
        lassign $next xb yb
        lappend boxes [list [$layer getName] [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
                         [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]
      }
      set point $next
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA && $point ne ""} {
      set via [$decoder getTechVia]
      lassign $point x y
      foreach box [$via getBoxes] {
        set via_layer [$box getTechLayer]
        if {[$via_layer getType] ne "ROUTING"} { continue }
        lappend boxes [list [$via_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                         [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      set layer [$via getTopLayer]
    }
  }
  return $boxes
}
