# Scan chains traced from the database, and its netlist for the shift simulation

set odb $::env(ODB)
set out_dir $::env(SCAN_DIR)
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]

read_db $odb
set block [ord::get_db_block]

proc port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]] }
    return $bterm
}

proc plain {name} { string map {\\ ""} $name }

# 1 for an inverter, 0 for a buffer, -1 for anything else
proc stage_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $name]} { return 1 }
    if {[regexp {^(BUF|HB|CKBUF)} $name]} { return 0 }
    return -1
}

# SI pins and scan_out ports reached from a net through buffers and
# inverters, each with the number of inversions on the way
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [plain [$bterm getName]]]} { lappend found [list $bterm $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $iterm $inversions]
                continue
            }
            set kind [stage_kind $inst]
            if {$kind < 0} continue
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend pending [list [$other getNet] [expr {$inversions + $kind}]]
                }
            }
        }
    }
    return $found
}

# Trace every chain
set faults {}
set on_chain [dict create]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [port "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set inversions 0
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $chain has [llength $loads] next stages after [llength $flops] flops"
            break
        }
        lassign [lindex $loads 0] load path_inversions
        incr inversions $path_inversions
        if {[string match *BTerm* $load]} {
            if {[plain [$load getName]] ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends at [plain [$load getName]]"
            }
            break
        }
        set inst [$load getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            lappend faults "chain $chain meets [$inst getName] twice"
            break
        }
        dict set on_chain [$inst getName] $chain
        lappend flops $inst
        # SDFH has only QN: SI is stored inverted
        incr inversions
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $chain stops at [$inst getName], whose QN is open"
            break
        }
    }
    lappend chains [list $chain $flops $inversions]
}

# Every scan flop on a chain
set scan_flops 0
set left_out {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} { lappend left_out [$inst getName] }
}
if {[llength $left_out]} {
    lappend faults "[llength $left_out] scan flops on no chain, first [lindex $left_out 0]"
}

set handle [open $out_dir/chains.txt w]
puts $handle "# chain length inversions first last, traced from $odb"
foreach entry $chains {
    lassign $entry chain flops inversions
    puts $handle "$chain [llength $flops] [expr {$inversions % 2}] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    puts "scan: chain $chain, [llength $flops] flops, $inversions inversions"
}
close $handle
puts "scan: $scan_flops scan flops, [dict size $on_chain] on chains"

if {[llength $faults]} {
    foreach fault $faults { puts "scan: FAULT $fault" }
    exit 1
}

# A break on purpose: the SI of one flop is moved onto the net that feeds
# the SI of the flop before it, so the chain skips that flop.
set netlist $out_dir/rbu_scan.v
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
    lassign [split $::env(SCAN_BREAK) :] chain position
    set flops [lindex $chains $chain 1]
    if {$position < 1 || $position >= [llength $flops]} { error "SCAN_BREAK position $position outside 1 to [expr {[llength $flops] - 1}]" }
    set skipped [lindex $flops [expr {$position - 1}]]
    set victim [[lindex $flops $position] findITerm SI]
    set feed [[$skipped findITerm SI] getNet]
    $victim disconnect
    $victim connect $feed
    puts "scan: broken on purpose, chain $chain skips [$skipped getName] at position $position"
    write_db $out_dir/broken.odb
    set netlist $out_dir/broken.v
}

write_verilog $netlist
puts "scan: wrote $netlist"
