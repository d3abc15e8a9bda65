# Every macro of the start database in the same place, orientation and master in a later one
# ODB: the later database, START_ODB: the start

read_db $::env(ODB)
set block [ord::get_db_block]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set start_block [[$start_db getChip] getBlock]

set failures {}
set count 0
foreach start [$start_block getInsts] {
  if {![[$start getMaster] isBlock]} { continue }
  incr count
  set name [$start getName]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$name is missing"
    continue
  }
  foreach {what method} {master getMaster location getLocation orientation getOrient status getPlacementStatus} {
    set before [$start $method]
    set after [$inst $method]
    if {$what eq "master"} {
      set before [$before getName]
      set after [$after getName]
    }
    if {$before ne $after} { lappend failures "$name $what $before, now $after" }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$start_block findInst [$inst getName]] eq "NULL"} {
    lappend failures "[$inst getName] is new"
  }
}
if {$count == 0} { lappend failures "no macro in $::env(START_ODB)" }

foreach failure $failures { puts "macros-frozen: $failure" }
if {$failures ne {}} {
  puts "macros-frozen: FAIL, [llength $failures] difference(s) from $::env(START_ODB)"
  exit 1
}
puts "macros-frozen: pass, $count macros as in $::env(START_ODB)"
