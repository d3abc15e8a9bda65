# Clock gate view for the views' sessions

# The kit's clock gate view passes no rising edge in OpenSTA while SE is held
# at 1, which leaves every gated register untimed in shift. A run-time copy
# of the sequential views drops the condition on that arc.
proc gate_fixed {lib} {
  global views_dir
  if {![string match *SEQ* [file tail $lib]]} { return $lib }
  set handle [open $lib r]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} { error "views: no clock gate arc to mend in $lib" }
  file mkdir $views_dir/liberty
  set copy $views_dir/liberty/[file tail $lib]
  # sessions run side by side, so each writes its own file and renames it
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}
