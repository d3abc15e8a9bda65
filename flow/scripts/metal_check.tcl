# The router's rule check on the spliced layout, around each changed net
#
# In the routing session every other net is held as special wiring, and the
# router checks only spacing against it. Here all wires are ordinary again,
# and the router's checker runs every rule in a box 1 um around each changed
# net's whole wire. A marker with a changed net among its sources fails the
# stage; markers between unchanged nets alone stand in revision B's layout
# as they are, and are counted. Only a layout that passes becomes the final
# database.

read_db $::env(METAL_SPLICED_ODB)
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set margin [ord::microns_to_dbu 1.0]

set handle [open $::env(METAL_NETS)]
set changed {}
foreach line [split [read $handle] "\n"] {
  if {$line eq {} || [string index $line 0] eq "#"} { continue }
  lappend changed [string map {\\ ""} [lindex $line 0]]
}
close $handle
if {![llength $changed]} { error "metal check: no changed nets in $::env(METAL_NETS)" }

# the box of each changed net's wire, from the splice, 1 um wider on every side
set handle [open $::env(METAL_CHECK_BOXES)]
set boxes {}
foreach line [split [read $handle] "\n"] {
  if {$line eq {}} { continue }
  if {[llength $line] != 5} { error "metal check: unparsed line in $::env(METAL_CHECK_BOXES): $line" }
  lassign $line name x0 y0 x1 y1
  set name [string map {\\ ""} $name]
  if {$name ni $changed} { error "metal check: $name is not a changed net" }
  if {[[$block findNet $name] getWire] eq "NULL"} { error "metal check: $name has no wire" }
  lappend boxes [list $name [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
close $handle
if {[llength $boxes] != [llength $changed]} {
  error "metal check: [llength $boxes] wire boxes for [llength $changed] changed nets"
}

set ours 0
set others 0
set seen [dict create]
set out [open $reports/metal_check.rpt w]
set index 0
foreach entry $boxes {
  lassign $entry name x0 y0 x1 y1
  set file $reports/metal_check.$index.rpt
  file delete $file
  drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $file -marker_name metal_check_$index
  if {![file exists $file]} { error "metal check: no report for $name" }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {![regexp {violation type:\s*(.*)$} $line -> rule]} { continue }
    set srcs [lindex $lines [expr {$i + 1}]]
    set where [lindex $lines [expr {$i + 2}]]
    if {![regexp {srcs:} $srcs] || ![regexp {bbox = (.*) on Layer (\S+)} $where -> coordinates layer]} {
      error "metal check: unparsed marker in $file: $line"
    }
    set key "$rule $coordinates $layer"
    if {[dict exists $seen $key]} { continue }
    dict set seen $key 1
    set names [lmap {match net} [regexp -all -inline {net:(\S+)} $srcs] { set net }]
    if {[llength [lmap net $names { expr {$net in $changed ? $net : [continue]} }]]} {
      incr ours
      puts $out "changed: [string trim $rule] on $layer at $coordinates: $names"
    } else {
      incr others
      puts $out "unchanged only: [string trim $rule] on $layer at $coordinates: $names"
    }
  }
  file delete $file
  incr index
}
close $out
puts "metal check: [llength $changed] changed nets checked in $index boxes, $ours markers on changed nets,\
  $others between unchanged nets alone (report $reports/metal_check.rpt)"
if {$ours} {
  puts [exec head -20 $reports/metal_check.rpt]
  error "metal check: $ours markers on changed nets"
}
file copy -force $::env(METAL_SPLICED_ODB) $::env(METAL_RESULT_ODB)
puts "metal check: final database $::env(METAL_RESULT_ODB)"
