# Setup and hold slack that the derates take from each port, for the model's OCV

source $::env(FLOW_SCRIPTS)/views_setup.tcl

set corner $::env(VIEWS_CORNER)
set name $::env(VIEWS_MODEL)
set load_ff $::env(VIEWS_LOAD_FF)
read_corner_libs $corner
read_db $views_from/6_final.odb
read_extraction $corner
read_sdc $views_dir/$name.measure.sdc
set_load $load_ff [all_outputs]
read_extraction $corner
check_annotation

proc port_slacks {} {
  set slacks [dict create]
  foreach port [get_ports *] {
    set row {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend row [get_property $port $property]
    }
    dict set slacks [get_full_name $port] $row
  }
  return $slacks
}

# hold at an ideal input slew, setup at the driver's
set derated_hold [port_slacks]
set handle [open $views_dir/$name.measure.sdc r]
set constants [regexp -all -inline {set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [read $handle]]
set constants [lmap {line port} $constants { set port }]
close $handle
set slews {}
set handle [open $views_dir/$name.slew.txt r]
foreach line [split [string trim [read $handle]] "\n"] {
  if {[llength $line] != 3} { error "views: unparsed line in $name.slew.txt: $line" }
  lassign $line port rise fall
  # unread and constant inputs have no slack to move
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} { continue }
  if {$port in $constants} { continue }
  set_input_transition -rise $rise [get_ports $port]
  set_input_transition -fall $fall [get_ports $port]
  lappend slews $port
}
close $handle
if {[llength $slews] == 0} { error "views: no input slews in $name.slew.txt" }
set derated_setup [port_slacks]
set derated [dict create]
dict for {port row} $derated_setup {
  dict set derated $port [concat [lrange $row 0 1] [lrange [dict get $derated_hold $port] 2 3]]
}
unset_timing_derate
set_input_transition 0 [get_ports $slews]
set plain [port_slacks]

# PORT, then the setup and hold slack lost to the derates, rise and fall, in ps
set handle [open $views_dir/$name.ocv.txt w]
puts $handle "# load $load_ff"
set timed 0
foreach port [lsort [dict keys $plain]] {
  set losses {}
  foreach with [dict get $derated $port] without [dict get $plain $port] {
    # Tcl reads INF as a number
    if {$with ni {INF -INF} && $without ni {INF -INF}} {
      lappend losses [format %.3f [expr {$without - $with}]]
    } elseif {$with eq $without} {
      lappend losses -
    } else {
      error "views: $port is timed with the derates or without them only ($with, $without)"
    }
  }
  if {$losses ne {- - - -}} { incr timed }
  puts $handle "$port $losses"
}
close $handle
puts "views: $views_dir/$name.ocv.txt, $timed ports timed"
