# Liberty timing model of the block in one mode at one corner, in a session of its own

source $::env(FLOW_SCRIPTS)/views_setup.tcl

# With several corners loaded every model gets the slow corner's
# clock-to-output, so the session loads this one alone.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
read_corner_libs $corner
read_db $views_from/6_final.odb
read_extraction $corner

# The model counts a port's driving cell into every arc, the clock ports'
# included, so the hand-off SDC is read without its set_driving_cell lines.
# The shift model leaves scan_en live and times it at both scan clocks, since
# a case analysis would leave the port without an arc.
set handle [open $views_dir/rbu.$mode.sdc r]
set kept {}
set dropped 0
set live 0
foreach line [split [read $handle] "\n"] {
  if {[string match set_driving_cell* $line]} { incr dropped; continue }
  if {$mode eq "shift" && $line eq {set_case_analysis 1 [get_ports {scan_en}]}} {
    lappend kept "set_input_delay 0 -clock \[get_clocks {clk}\] \[get_ports {scan_en}\]"
    lappend kept "set_input_delay 0 -clock \[get_clocks {axi_clk}\] -add_delay \[get_ports {scan_en}\]"
    incr live
    continue
  }
  lappend kept $line
}
close $handle
if {$dropped == 0} { error "views: no set_driving_cell in $views_dir/rbu.$mode.sdc" }
if {$mode eq "shift" && $live != 1} { error "views: no case analysis on scan_en in $views_dir/rbu.shift.sdc" }
set model_sdc $views_dir/rbu.$mode.model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $model_sdc
read_extraction $corner
check_annotation

set name [expr {$mode eq "func" ? "rbu_[string tolower $corner]" : "rbu_${mode}_[string tolower $corner]"}]
set raw $views_dir/$name.lib.raw
write_timing_model -library_name $name -cell_name rbu $raw
puts "views: $raw, $dropped driving cells left out"

# Early clock-to-output
# The model's clock-to-output arcs are the late arrival, which leaves hold at
# the top optimistic. The early model moves each of them by the gap between
# the early and the late arrival, found here as the model writer sees them:
# no derates and no port loads.
unset_timing_derate
set_load 0 [all_outputs]
read_extraction $corner
set handle [open $views_dir/$name.early.txt w]
foreach port [lsort [get_ports -filter "direction == output" *]] {
  set gaps {}
  foreach edge {rise fall} {
    set arrivals {}
    foreach min_max {min max} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $min_max -group_path_count 1]
      if {[llength $ends] == 0} { break }
      lappend arrivals [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    }
    if {[llength $arrivals] == 2} { lappend gaps $edge [format %.3f [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]] }
  }
  if {[llength $gaps]} { puts $handle "[get_full_name $port] $gaps" }
}
close $handle

# Port delays for the OCV session
# write_timing_model sets the derates aside, so views_ocv.tcl measures what
# they take from each port's slack in a session of its own. There the port
# delays count from the ideal clock: a -reference_pin would derate the
# reference register's clock as well.
# The model writer times the inputs under set_max_delay (the resets) as
# plain setup arcs against the clock of their first register, so the
# measurement does the same.
set handle [open $raw r]
set model [read $handle]
close $handle
set handle [open $model_sdc r]
set text [read $handle]
close $handle
regsub -all {\\\n\s*} $text { } text
set measure {}
foreach line [split $text "\n"] {
  if {[string match set_max_delay* $line]} {
    foreach port [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      if {[string match get_ports* $port]} { continue }
      set first [string first "pin(\"$port\")" $model]
      set next [string first "\n    pin(" $model [expr {$first + 1}]]
      set block [string range $model $first [expr {$next < 0 ? "end" : $next}]]
      if {$first < 0 || ![regexp {related_pin : "(\w+)"} $block -> clock]} { error "views: no arc of $port in $raw" }
      lappend measure "set_input_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
    }
    continue
  }
  if {[regexp {^set_(input|output)_delay } $line]} {
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  }
  lappend measure $line
}
set handle [open $views_dir/$name.measure.sdc w]
puts $handle [join $measure "\n"]
close $handle

# Input slew for the OCV session
# The model's check arcs assume an ideal slew at the pin. The setup arcs are
# measured at the slew that the specification's driver gives each input, so
# that a sharper edge leaves them pessimistic.
set drivers {}
set handle [open $views_dir/rbu.$mode.sdc r]
foreach line [split [read $handle] "\n"] {
  if {[string match set_driving_cell* $line]} { lappend drivers $line }
}
close $handle
set handle [open $views_dir/$name.drivers.sdc w]
puts $handle "set_units -time ps -capacitance fF"
puts $handle [join $drivers "\n"]
close $handle
read_sdc $views_dir/$name.drivers.sdc
read_extraction $corner
set handle [open $views_dir/$name.slew.txt w]
foreach port [lsort [get_ports -filter "direction == input" *]] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} { continue }
  puts $handle "[get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
}
close $handle
