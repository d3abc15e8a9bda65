# Instance boxes of a database for the layout picture: name, master class, llx lly urx ury (um)
read_db $::env(ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out "[$inst getName] [$master getType] [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
}
close $out
