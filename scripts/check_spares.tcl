# Spare cells of a placed or routed rbu database, against the plan that the place stage stored in it

set odb_file [expr {[info exists ::env(ODB)] && $::env(ODB) ne "" ? $::env(ODB) : "build/rbu/6_final.odb"}]
set mode [expr {[info exists ::env(SPARES_MODE)] && $::env(SPARES_MODE) ne "" ? $::env(SPARES_MODE) : "full"}]
set reach_limit [expr {[info exists ::env(SPARES_REACH_UM)] ? $::env(SPARES_REACH_UM) : 20.0}]

# Spares that a metal-only revision has taken keep their master and place,
# but leave their ties and drive loads. The edit's report names them.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set handle [open $::env(SPARES_USED)]
    while {[gets $handle line] >= 0} {
        if {[regexp {^spare (\S+) } $line -> name]} { dict set used $name 1 }
    }
    close $handle
}

set failures 0
proc verdict {item passed text} {
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

proc finish {figures} {
    if {$::failures} {
        puts "check_spares: FAIL, $::failures item(s) failed ($::mode), $figures"
        exit 1
    }
    puts "check_spares: PASS ($::mode), $figures"
    exit 0
}

proc first {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} { lappend shown "and [expr {[llength $items] - 5}] more" }
    return [join $shown ", "]
}

if {$mode ni {full scan}} {
    verdict mode 0 "SPARES_MODE is '$mode', not full or scan"
    finish "nothing read"
}
if {![file exists $odb_file]} {
    verdict database 0 "no database $odb_file"
    finish "nothing read"
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict database 0 "$odb_file holds no block"
    finish "nothing read"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set property [odb::dbStringProperty_find $block spare_plan]
if {$property eq "NULL"} {
    verdict plan 0 "$odb_file holds no spare plan"
    finish "nothing read"
}
set plan [$property getValue]
puts "database $odb_file: [llength $plan] spare groups planned"

proc plain {name} { string map {\\ ""} $name }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc is_repeater {inst} { regexp {^(BUF|CKBUF|INV|CKINV|HB)} [[$inst getMaster] getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The port behind a pin, through buffers and inverters, and whether a clock
# gate stands on the way
proc source_port {iterm} {
    set gated 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [plain [$bterm getName]] $gated] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list "" $gated] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list "" $gated]
        }
    }
    return [list "" $gated]
}

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, and any other load met on the way
proc scan_reach {net} {
    set stages {}
    set others {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [plain [$bterm getName]]]} { lappend stages $bterm } else { lappend others [plain [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend stages $iterm
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } else {
                lappend others "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $stages $others]
}

# Chains from scan_in[k] to scan_out[k]
set on_chain [dict create]
set chain_faults {}
set chains 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [plain [$bterm getName]] -> index]} { incr chains }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    while {$net ne "NULL"} {
        set stages [lindex [scan_reach $net] 0]
        if {[llength $stages] != 1} {
            lappend chain_faults "chain $chain has [llength $stages] next stages after $length flops"
            break
        }
        set stage [lindex $stages 0]
        if {[string match *BTerm* $stage]} break
        set inst [$stage getInst]
        if {[dict exists $on_chain $inst]} {
            lappend chain_faults "chain $chain meets [plain [$inst getName]] twice"
            break
        }
        dict set on_chain $inst $chain
        incr length
        set net [[$inst findITerm QN] getNet]
    }
}
if {$chains == 0} { lappend chain_faults "no scan_in ports" }
verdict chains [expr {![llength $chain_faults]}] "$chains chains traced, [dict size $on_chain] flops on them, [llength $chain_faults] faults [first $chain_faults]"

# Spare flops: clock port without a gate, scan enable from scan_en, on a chain
set flop_faults {}
set spare_flops {}
set planned_cells 0
foreach group $plan {
    lassign $group prefix x y region clocks cells
    incr planned_cells [llength $cells]
    foreach clock $clocks {
        set name [expr {$clock eq "clk" ? "${prefix}_flop" : "${prefix}_axi_flop"}]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
            lappend flop_faults "$name is missing or no scan flop"
            continue
        }
        lassign [source_port [$inst findITerm CLK]] port gated
        if {$port ne $clock || $gated} { lappend flop_faults "$name is clocked from '$port'[expr {$gated ? " through a clock gate" : ""}], planned $clock" }
        lassign [source_port [$inst findITerm SE]] port gated
        if {$port ne "scan_en"} { lappend flop_faults "$name has its scan enable from '$port'" }
        if {![dict exists $on_chain $inst]} { lappend flop_faults "$name is on no chain" }
        lappend spare_flops [list $inst $clock]
    }
}
verdict spare_flops [expr {![llength $flop_faults]}] \
    "[llength $spare_flops] spare flops, [llength $flop_faults] off their clock, scan_en or the chains [first $flop_faults]"

if {$mode eq "scan"} {
    finish "[llength $spare_flops] spare flops, [dict size $on_chain] flops on $chains chains"
}

# Every spare: planned master, inside its region, inputs on its group's ties,
# outputs unloaded. A flop's output may feed only the next stage of its chain.
set master_faults {}
set region_faults {}
set tie_faults {}
set load_faults {}
set area 0.0
set displacement 0.0
foreach group $plan {
    lassign $group prefix x y region clocks cells
    lassign $region rx0 ry0 rx1 ry1
    set ties [list ${prefix}_tielo ${prefix}_tiehi]
    foreach cell $cells {
        lassign $cell name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend master_faults "$name is missing"; continue }
        set now [[$inst getMaster] getName]
        if {$now ne $master} { lappend master_faults "$name is $now, planned $master" }
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]

        set box [$inst getBBox]
        set here [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        lassign $here x0 y0 x1 y1
        if {![$inst isPlaced] || $x0 < $rx0 || $y0 < $ry0 || $x1 > $rx1 || $y1 > $ry1} {
            lappend region_faults [format "%s at (%.2f, %.2f) outside (%.2f, %.2f) to (%.2f, %.2f)" $name $x0 $y0 $rx0 $ry0 $rx1 $ry1]
        }
        lassign [centre $inst] cx cy
        set displacement [expr {max($displacement, hypot($cx - $x, $cy - $y))}]

        set is_flop [expr {[$inst findITerm SI] ne "NULL"}]
        if {[dict exists $used $name]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$is_flop && $pin in {CLK SE SI}} continue
                set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
                if {$driver eq "NULL" || [plain [[$driver getInst] getName]] ni $ties} {
                    lappend tie_faults "$name/$pin is not on a tie cell of $prefix"
                }
                continue
            }
            if {$net eq "NULL"} continue
            if {$name in $ties} {
                foreach load [$net getITerms] {
                    if {$load eq $iterm} continue
                    if {![string match ${prefix}_* [plain [[$load getInst] getName]]]} {
                        lappend load_faults "$name drives [plain [[$load getInst] getName]]/[[$load getMTerm] getName]"
                    }
                }
                if {[llength [$net getBTerms]]} { lappend load_faults "$name drives a port" }
            } elseif {$is_flop && $pin eq "QN"} {
                lassign [scan_reach $net] stages others
                if {[llength $others] || [llength $stages] != 1} {
                    lappend load_faults "$name/QN feeds [llength $stages] chain stages and [llength $others] other loads [first $others]"
                }
            } else {
                set loads [llength [$net getBTerms]]
                foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
                if {$loads} { lappend load_faults "$name/$pin drives $loads loads" }
            }
        }
    }
}
set planned_names {}
foreach group $plan { foreach cell [lindex $group 5] { lappend planned_names [lindex $cell 0] } }
foreach name [dict keys $used] {
    if {$name ni $planned_names} { lappend master_faults "$name is named as taken but is no planned spare" }
}
verdict masters [expr {![llength $master_faults]}] "$planned_cells spares, [llength $master_faults] not of the planned master [first $master_faults]"
verdict regions [expr {![llength $region_faults]}] \
    [format "%d spares outside their group's region, largest distance %.2f um from a group centre %s" \
        [llength $region_faults] $displacement [first $region_faults]]
verdict ties [expr {![llength $tie_faults]}] "[llength $tie_faults] spare inputs not tied within their group [first $tie_faults]"
verdict loads [expr {![llength $load_faults]}] "[llength $load_faults] spare outputs with loads other than the next chain stage [first $load_faults]"

# Coverage: the largest straight-line distance, centre to centre, from a
# register to a spare flop of its own clock
set reach [dict create]
set worst [dict create]
set unclocked {}
set spare_points [dict create]
foreach entry $spare_flops {
    lassign $entry inst clock
    dict lappend spare_points $clock [centre $inst]
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set port [lindex [source_port [$inst findITerm CLK]] 0]
    if {![dict exists $spare_points $port]} { lappend unclocked "[plain [$inst getName]] ($port)"; continue }
    lassign [centre $inst] rx ry
    set best 1e9
    foreach point [dict get $spare_points $port] {
        set best [expr {min($best, hypot([lindex $point 0] - $rx, [lindex $point 1] - $ry))}]
    }
    if {![dict exists $reach $port] || $best > [dict get $reach $port]} {
        dict set reach $port $best
        dict set worst $port [plain [$inst getName]]
    }
}
set coverage 0.0
set coverage_text {}
dict for {port distance} $reach {
    set coverage [expr {max($coverage, $distance)}]
    lappend coverage_text [format "%s %.1f um (%s)" $port $distance [dict get $worst $port]]
}
verdict coverage [expr {![llength $unclocked] && [dict size $reach] && $coverage <= $reach_limit}] \
    [format "largest distance from a register to a spare flop of its clock %s, limit %.1f um %s" \
        [join $coverage_text ", "] $reach_limit [first $unclocked]]

puts [format "spares figure area_um2 %.2f" $area]
puts [format "spares figure coverage_um %.2f" $coverage]
puts "spares figure used [dict size $used]"
finish [format "%d groups, %d cells, %.1f um2, %d flops, coverage %.1f um, %d taken by a change" [llength $plan] \
    $planned_cells $area [llength $spare_flops] $coverage [dict size $used]]
