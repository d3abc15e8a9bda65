# Vt mix of a placed or routed database, held to the specification's SLVT share
#
# Cells are counted as sign-off counts placed_cells: every instance except macros and the
# physical-only cells (fill, decap, tap and end cap, by LEF class). The flavour is the
# master's suffix (_SL, _L, _R, _SRAM), and a cell of no known flavour fails the check.

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/rbu/final.odb"}]
set slvt_max_pct [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 28.0}]

if {![file exists $odb_file]} {
    puts "FAIL vt_mix: no database $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL vt_mix: $odb_file holds no block"
    exit 1
}

# Count by flavour
array set count {SLVT 0 LVT 0 RVT 0 SRAM 0}
set unknown {}
set excluded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [$master getType]
    if {[$master isBlock] || [string match CORE_SPACER* $class] || $class in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
        incr excluded
        continue
    }
    switch -regexp -matchvar flavour -- [$master getName] {
        {_ASAP7_75t_SL$}   { incr count(SLVT) }
        {_ASAP7_75t_L$}    { incr count(LVT) }
        {_ASAP7_75t_R$}    { incr count(RVT) }
        {_ASAP7_75t_SRAM$} { incr count(SRAM) }
        default            { lappend unknown [$master getName] }
    }
}

set total [expr {$count(SLVT) + $count(LVT) + $count(RVT) + $count(SRAM) + [llength $unknown]}]
puts "Vt mix of $odb_file: $total cells, $excluded macros and physical-only cells left out"
foreach flavour {SLVT LVT RVT SRAM} {
    set share [expr {$total ? 100.0 * $count($flavour) / $total : 0.0}]
    puts [format "  %-5s %7d  %6.2f%%" $flavour $count($flavour) $share]
}

# Verdict
set failed 0
if {$total == 0} {
    puts "FAIL vt_mix: no standard cells to count"
    exit 1
}
if {[llength $unknown]} {
    set masters [lsort -unique $unknown]
    puts "FAIL vt_mix: [llength $unknown] cells of no known flavour, masters [lrange $masters 0 9]"
    set failed 1
}
set slvt_pct [expr {100.0 * $count(SLVT) / $total}]
if {$slvt_pct > $slvt_max_pct} {
    puts [format "FAIL vt_mix: SLVT %.2f%% of cells, above %.2f%%" $slvt_pct $slvt_max_pct]
    set failed 1
} else {
    puts [format "PASS vt_mix: SLVT %.2f%% of cells, at most %.2f%%" $slvt_pct $slvt_max_pct]
}
exit $failed
