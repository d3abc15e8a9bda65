# One bad copy of a database with spares: CASE is swapped, moved, untied or unstitched

read_db $::env(ODB)
set block [ord::get_db_block]
set case $::env(CASE)

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no spare $name" }
  return $inst
}

# the middle group of the plan
set plan [[odb::dbStringProperty_find $block spare_plan] getValue]
set prefix [lindex $plan [expr {[llength $plan] / 2}] 0]

switch $case {
  swapped {
    set inst [spare ${prefix}_ao21_0]
    set master [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} $master _R]]
    puts "case swapped: [$inst getName] from $master to [[$inst getMaster] getName]"
  }
  moved {
    set inst [spare ${prefix}_and2_0]
    lassign [$inst getLocation] x y
    set core [$block getCoreArea]
    set step [expr {30 * [$block getDbUnitsPerMicron]}]
    set x [expr {$x + $step < [$core xMax] - $step ? $x + $step : $x - $step}]
    $inst setLocation $x $y
    puts "case moved: [$inst getName] by 30 um"
  }
  untied {
    set iterm [[spare ${prefix}_nand2_0] findITerm B]
    $iterm disconnect
    puts "case untied: ${prefix}_nand2_0/B left open"
  }
  unstitched {
    set flop [spare ${prefix}_flop]
    set feed [[$flop findITerm SI] getNet]
    set next {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend next $iterm }
    }
    foreach iterm $next {
      $iterm disconnect
      $iterm connect $feed
    }
    [$flop findITerm SI] disconnect
    puts "case unstitched: [$flop getName] taken out of its chain, [llength $next] loads moved to [$feed getName]"
  }
  default { error "unknown case $case" }
}
write_db $::env(OUT)
