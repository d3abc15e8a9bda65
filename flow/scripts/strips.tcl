# TLB pin face strips: only the cells of the pipe's own TLB stand there

proc tlb_strips {} {
  global tlb_macro
  set block [ord::get_db_block]
  set core_llx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set caps {}
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { lappend caps [box_um [$inst getBBox]] }
  }
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tlb_macro} { continue }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set left $core_llx
    set right $x0
    foreach cap $caps {
      lassign $cap tx0 ty0 tx1 ty1
      if {$tx1 <= $core_llx || $tx0 >= $x0 || $ty1 <= $y0 || $ty0 >= $y1} { continue }
      if {$tx0 < ($core_llx + $x0) / 2.0} {
        set left [expr {max($left, $tx1)}]
      } else {
        set right [expr {min($right, $tx0)}]
      }
    }
    lappend strips [list $inst [list $left $y0 $right $y1]]
  }
  return $strips
}

# Cells on the nets of a pipe's two TLB macros, and buffer chains from them.
# Of the clock net only the macro's own clock buffer counts.
proc tlb_cells {macros} {
  set cells [dict create]
  set nets {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      if {[[$iterm getMTerm] getName] ne "clk"} { lappend nets $net; continue }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { dict set cells [[$driver getInst] getName] 1 }
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $cells [$inst getName]]} { continue }
      dict set cells [$inst getName] 1
      set inputs 0
      set outputs 0
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] in {POWER GROUND}} { continue }
        if {[$other isInputSignal]} { incr inputs }
        if {[$other isOutputSignal]} { incr outputs }
      }
      if {$inputs != 1 || $outputs != 1} { continue }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && $next ne $net && [$next getSigType] ni {POWER GROUND}} { lappend nets $next }
      }
    }
  }
  return $cells
}

# strays and the TLB's own cells in each strip
proc strip_cells {strips} {
  set pairs [dict create]
  foreach entry $strips {
    set macro [lindex $entry 0]
    if {![regexp {pipe[^0-9]*([0-9])} [$macro getName] -> pipe]} { error "no pipe in [$macro getName]" }
    dict lappend pairs $pipe $macro
  }
  set own [dict create]
  dict for {pipe macros} $pairs { dict set own $pipe [tlb_cells $macros] }
  set strays {}
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master isFiller]} { continue }
    if {![$inst isPlaced]} { continue }
    set here [box_um [$inst getBBox]]
    foreach entry $strips {
      lassign $entry macro strip
      if {![boxes_overlap $here $strip]} { continue }
      regexp {pipe[^0-9]*([0-9])} [$macro getName] -> pipe
      if {[dict exists [dict get $own $pipe] [$inst getName]]} { lappend kept $inst } else { lappend strays $inst }
      break
    }
  }
  return [list $strays $kept]
}

proc check_strips {} {
  set failures {}
  foreach inst [lindex [strip_cells [tlb_strips]] 0] { lappend failures "[$inst getName] stands in a TLB strip" }
  return [lrange $failures 0 19]
}

# Legalisation after hold repair fills the strips with port and hold buffers
# of the load path. They are pushed out by blockages over the strips, with
# the TLB's own cells held in place, and the blockages go again afterwards so
# that later hold repair can still put TLB buffers there.
proc clear_tlb_strips {} {
  set block [ord::get_db_block]
  set strips [tlb_strips]
  lassign [strip_cells $strips] strays kept
  if {$strays eq {}} { return 0 }
  set held {}
  foreach inst $kept {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend held $inst }
  }
  set blockages {}
  foreach entry $strips {
    lassign [lindex $entry 1] x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  }
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  foreach inst $held { $inst setPlacementStatus PLACED }
  lassign [strip_cells $strips] left
  if {$left ne {}} { error "[llength $left] cells of other logic still in the TLB strips, first [[lindex $left 0] getName]" }
  return [llength $strays]
}
