# Floorplan and scan intent of a placed or routed rbu database

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/rbu/3_place.odb"}]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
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

proc finish {} {
    if {$::failures} {
        puts "check_floorplan: $::failures of the targets failed or could not be measured"
        exit 1
    }
    puts "check_floorplan: every target met"
    exit 0
}

proc first {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} { lappend shown "and [expr {[llength $items] - 5}] more" }
    return [join $shown ", "]
}

if {![file exists $odb_file]} {
    verdict database 0 "no database $odb_file"
    finish
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict database 0 "$odb_file holds no block"
    finish
}
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "database %s: die %.3f x %.3f um, core %.3f x %.3f um" $odb_file \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]

proc um {value} { format %.3f [expr {$value / $::dbu}] }

proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }

# Bit-blasted netlists keep escaped port names (scan_in\[0\]).
proc plain {name} { string map {\\ ""} $name }

proc port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]] }
    return $bterm
}

proc single_stage {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc physical_only {master} {
    set class [$master getType]
    expr {[string match CORE_SPACER* $class] || $class eq "CORE_WELLTAP" || [string match ENDCAP* $class]}
}

# Instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![physical_only $master]} {
        lappend cells $inst
    }
}

# Stage
# Before the tree the clock ports drive registers, clock gates and macros directly, after it
# only tree buffers.
set clock_ports [setting CLOCK_PORTS "clk axi_clk"]
set direct_sinks 0
foreach name $clock_ports {
    set bterm [port $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        verdict stage 0 "no clock port $name"
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && ![single_stage [$iterm getInst]]} { incr direct_sinks }
    }
}
set wired_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr wired_nets }
}
if {$wired_nets} {
    set stage routed
} elseif {!$direct_sinks} {
    set stage "clock tree"
} else {
    set stage placed
}
puts "stage: $stage ($direct_sinks sinks on the clock ports [join $clock_ports /], $wired_nets nets with signal wires)"

# Utilization
# Standard cells without fill, decap, tap and end cap cells, plus macros, over the core area.
proc utilization {block} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![physical_only $master]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    list [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area
}

proc area_text {figures} {
    lassign $figures percent cell_area macro_area core_area
    set square [expr {$::dbu * $::dbu}]
    format "%.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" $percent \
        [expr {$cell_area / $square}] [expr {$macro_area / $square}] [expr {$core_area / $square}]
}

proc macro_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set places [$inst getName] "[box [$inst getBBox]] [$inst getOrient]" }
    }
    return $places
}

set util_target [setting UTIL_TARGET_PCT 53.0]
set util_tolerance [setting UTIL_TOLERANCE_PCT 3.0]
set final [utilization $block]
if {$stage eq "placed"} {
    verdict utilization [expr {abs([lindex $final 0] - $util_target) <= $util_tolerance}] \
        "[area_text $final] on the placed database, target $util_target% +- $util_tolerance"
} else {
    # Port buffers, the clock tree and hold buffers are added after the floorplan, so the starting
    # figure is measured on the floorplan database of the same run. It must match the outline and
    # macros and hold no placed cell. Its date is not judged, since a rerun of an unchanged floorplan
    # writes the same database again.
    set floorplan_odb [setting FLOORPLAN_ODB [file join [file dirname $odb_file] 2_floorplan.odb]]
    set floorplan_db [odb::dbDatabase_create]
    set floorplan_block NULL
    if {[file exists $floorplan_odb] && ![catch {odb::read_db $floorplan_db $floorplan_odb}]} {
        set floorplan_block [[$floorplan_db getChip] getBlock]
    }
    if {$floorplan_block eq "NULL"} {
        verdict utilization 0 "no readable floorplan database $floorplan_odb for the starting figure of this $stage database"
    } else {
        set mismatches {}
        if {[box [$floorplan_block getCoreArea]] ne [box $core]} { lappend mismatches "core [box [$floorplan_block getCoreArea]]" }
        set here [macro_places $block]
        dict for {name place} [macro_places $floorplan_block] {
            if {![dict exists $here $name] || [dict get $here $name] ne $place} { lappend mismatches "$name at $place" }
        }
        if {[dict size $here] != [dict size [macro_places $floorplan_block]]} { lappend mismatches "macro count" }
        set placed_cells 0
        foreach inst [$floorplan_block getInsts] {
            if {![[$inst getMaster] isBlock] && ![physical_only [$inst getMaster]] && [$inst isPlaced]} { incr placed_cells }
        }
        if {$placed_cells} { lappend mismatches "$placed_cells standard cells already placed" }
        set start [utilization $floorplan_block]
        verdict utilization [expr {![llength $mismatches] && abs([lindex $start 0] - $util_target) <= $util_tolerance}] \
            "[area_text $start] at the floorplan ($floorplan_odb), judged for this $stage database, target\
            $util_target% +- $util_tolerance; [llength $mismatches] mismatches with this database [first $mismatches]"
    }
    odb::dbDatabase_destroy $floorplan_db
    puts "INFO utilization_final: [area_text $final] on the $stage database, with port, tree and\
        repair buffers; the specification gives no limit after the floorplan"
}

set flow_util [setting CORE_UTILIZATION ""]
if {$flow_util eq ""} {
    verdict utilization_setting 0 "CORE_UTILIZATION not given"
} else {
    verdict utilization_setting [expr {$flow_util == $util_target}] "the flow sizes the core at $flow_util%, target $util_target%"
}

# Macro orientation and pin faces
proc pin_face {inst} {
    set body [box [$inst getBBox]]
    set faces {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        set pin [box [$iterm getBBox]]
        set distance [dict create \
            west [expr {[lindex $pin 0] - [lindex $body 0]}] east [expr {[lindex $body 2] - [lindex $pin 2]}] \
            south [expr {[lindex $pin 1] - [lindex $body 1]}] north [expr {[lindex $body 3] - [lindex $pin 3]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -real $distance] 0]
        dict incr faces $nearest
    }
    if {[dict size $faces] == 1} { return [dict keys $faces] }
    return "mixed ($faces)"
}

set tlb_edge [setting TLB_EDGE_UM 10.0]
set tag_pattern [setting TAG_PATTERN *u_tag*]
set data_pattern [setting DATA_PATTERN *u_data*]
set tlbs {}
set tags {}
set datas {}
set unknown {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_64x28"} {
        lappend tlbs $inst
    } elseif {$master eq "fakeram_256x128" && [string match $tag_pattern $name]} {
        lappend tags $inst
    } elseif {$master eq "fakeram_256x128" && [string match $data_pattern $name]} {
        lappend datas $inst
    } else {
        lappend unknown "$name ($master)"
    }
}
verdict macro_kind [expr {[llength $macros] && ![llength $unknown]}] \
    "[llength $macros] macros, [llength $unknown] neither a TLB, tag nor data macro [first $unknown]"

set core_height [expr {double([$core dy])}]
set bad {}
set pipes {}
foreach inst $tlbs {
    set name [$inst getName]
    set orient [$inst getOrient]
    set face [pin_face $inst]
    set gap [expr {[[$inst getBBox] xMin] - [$core xMin]}]
    set middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0}]
    set quarter [expr {3 - int(floor(4.0 * ($middle - [$core yMin]) / $core_height))}]
    if {![regexp {pipe[^0-9]*([0-9])} $name -> pipe]} { set pipe "?" }
    dict lappend pipes $pipe $name
    if {$orient ne "R0" || $face ne "west" || $gap > $tlb_edge * $dbu || $pipe ne $quarter} {
        lappend bad "$name $orient pins $face [um $gap] um from the west edge, pipe $pipe in quarter $quarter"
    }
}
set paired [expr {[dict size $pipes] == 4 && [lsort [dict keys $pipes]] eq {0 1 2 3}}]
dict for {pipe names} $pipes { if {[llength $names] != 2} { set paired 0 } }
verdict tlb_macros [expr {[llength $tlbs] == 8 && $paired && ![llength $bad]}] \
    "[llength $tlbs] of 8, two per pipe: [expr {$paired ? "yes" : "no"}], R0 with pins west within $tlb_edge um of the west core edge, pipe 0 at the north; [llength $bad] off [first $bad]"

set bad {}
foreach inst $tags {
    set face [pin_face $inst]
    if {[$inst getOrient] ne "MY" || $face ne "east"} { lappend bad "[$inst getName] [$inst getOrient] pins $face" }
}
verdict tag_macro [expr {[llength $tags] == 1 && ![llength $bad]}] "[llength $tags] of 1, MY with pins east; [llength $bad] off [first $bad]"

set bad {}
foreach inst $datas {
    set face [pin_face $inst]
    if {[$inst getOrient] ne "R0" || $face ne "west"} { lappend bad "[$inst getName] [$inst getOrient] pins $face" }
}
verdict data_macros [expr {[llength $datas] == 2 && ![llength $bad]}] "[llength $datas] of 2, R0 with pins west; [llength $bad] off [first $bad]"

# Keep-outs
# No standard cell in a macro's halo. In front of a TLB pin face only cells of that pipe's TLB may
# stand: those on the nets of its two macros, and buffers and inverters chained from them (hold
# buffers). Of the clock pin's net only the driver counts, because the tree above it reaches every flop.
set halo [expr {[setting MACRO_HALO_UM 2.0] * $dbu}]
set zone_depth [expr {[setting TLB_PIN_ZONE_UM 8.0] * $dbu}]
set macro_clock_pin [setting MACRO_CLOCK_PIN clk]

proc tied_cells {macro tied} {
    set nets {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] ne $::macro_clock_pin} {
            lappend nets $net
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { dict set tied [[$driver getInst] getName] 1 }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [dict exists $tied [$inst getName]]} continue
            dict set tied [$inst getName] 1
            if {![single_stage $inst]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && $next ne $net && [$next getSigType] ni {POWER GROUND}} { lappend nets $next }
            }
        }
    }
    return $tied
}

set pipe_tied [dict create]
foreach inst $tlbs {
    if {![regexp {pipe[^0-9]*([0-9])} [$inst getName] -> pipe]} { set pipe "?" }
    set tied [expr {[dict exists $pipe_tied $pipe] ? [dict get $pipe_tied $pipe] : [dict create]}]
    dict set pipe_tied $pipe [tied_cells $inst $tied]
}

set in_halo {}
set in_zone {}
set zone_masters [dict create]
set zone_area 0.0
set zone_cell_area 0.0
foreach macro $macros {
    lassign [box [$macro getBBox]] x0 y0 x1 y1
    set ring [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set is_tlb [expr {$macro in $tlbs}]
    set zone [list [expr {$x0 - $zone_depth}] $y0 $x0 $y1]
    set tied {}
    if {$is_tlb} {
        if {![regexp {pipe[^0-9]*([0-9])} [$macro getName] -> pipe]} { set pipe "?" }
        set tied [dict get $pipe_tied $pipe]
        set zone_area [expr {$zone_area + double($zone_depth) * ($y1 - $y0)}]
    }
    foreach inst $cells {
        set here [box [$inst getBBox]]
        if {[overlap $here $ring]} {
            lappend in_halo "[$inst getName] by [$macro getName]"
        } elseif {$is_tlb && [overlap $here $zone]} {
            lassign $here cx0 cy0 cx1 cy1
            set zone_cell_area [expr {$zone_cell_area + double(min($cx1, $x0) - max($cx0, $x0 - $zone_depth)) * (min($cy1, $y1) - max($cy0, $y0))}]
            if {![dict exists $tied [$inst getName]]} {
                lappend in_zone "[$inst getName] before [$macro getName]"
                dict incr zone_masters [[$inst getMaster] getName]
            }
        }
    }
}
set by_master {}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $zone_masters] { lappend by_master "$count $name" }
verdict macro_halos [expr {![llength $in_halo]}] "[llength $in_halo] cells within [um $halo] um of a macro [first $in_halo]"
verdict tlb_pin_zones [expr {![llength $in_zone]}] [format "%d cells of other logic within %s um of a TLB pin face%s, cell density there %.1f%% %s" \
    [llength $in_zone] [um $zone_depth] [expr {[llength $by_master] ? " ([join $by_master ", "])" : ""}] \
    [expr {$zone_area > 0 ? 100.0 * $zone_cell_area / $zone_area : 0.0}] [first $in_zone]]

# Pin sides
proc expected_side {name} {
    if {[regexp {^(ld_|byp_kill|vd_)} $name]} { return west }
    if {[regexp {^wb_} $name]} { return north }
    if {[regexp {^fill_} $name]} { return east }
    return south
}

# West pins by pipe: 64-bit values, 8-bit tags and one bit each of the rest.
proc pipe_of {name} {
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} { return "" }
    switch -- $base {
        ld_value { return [expr {$bit / 64}] }
        ld_tag - vd_tag { return [expr {$bit / 8}] }
        default { return $bit }
    }
}

# A port without a placed pin has no side, so it counts as on the wrong edge.
set wrong_side {}
set wrong_quarter {}
set grouped 0
set die_height [expr {double([$die dy])}]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [plain [$bterm getName]]
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
        foreach pin_box [$bpin getBoxes] {
            incr placed
            lassign [box $pin_box] x0 y0 x1 y1
            set distance [dict create west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}] \
                south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}]]
            set side [lindex [lsort -stride 2 -index 1 -real $distance] 0]
            if {$side ne [expected_side $name]} { lappend wrong_side "$name $side" }
            if {$side eq "west" && [set pipe [pipe_of $name]] ne ""} {
                incr grouped
                set quarter [expr {3 - int(floor(4.0 * (($y0 + $y1) / 2.0 - [$die yMin]) / $die_height))}]
                if {$quarter != $pipe} { lappend wrong_quarter "$name in quarter $quarter" }
            }
        }
    }
    if {!$placed} { lappend wrong_side "$name without a placed pin" }
}
verdict pin_sides [expr {$signal_ports && ![llength $wrong_side]}] "$signal_ports signal ports, [llength $wrong_side] on the wrong edge [first $wrong_side]"
verdict pin_groups [expr {$grouped > 0 && ![llength $wrong_quarter]}] "$grouped west pins by pipe, [llength $wrong_quarter] outside their pipe's quarter, pipe 0 at the north [first $wrong_quarter]"

# Routing layers of the flow
set lowest [$tech findLayer [setting ALLOWED_BOTTOM_LAYER M2]]
set highest [$tech findLayer [setting ALLOWED_TOP_LAYER M7]]
set flow_layers [list [setting MIN_ROUTING_LAYER ""] [setting MAX_ROUTING_LAYER ""]]
if {"" in $flow_layers} {
    verdict routing_setting 0 "MIN_ROUTING_LAYER and MAX_ROUTING_LAYER not given"
} else {
    set ok 1
    foreach name $flow_layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] < [$lowest getRoutingLevel] || [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
            set ok 0
        }
    }
    verdict routing_setting $ok "the flow routes signals on [join $flow_layers ..], allowed [$lowest getName]..[$highest getName]"
}

# Signal shapes on M7, decoded segment by segment
# The Tcl binding of dbWireDecoder getRect wants pointers for its four offsets, so a patch is read
# from the wire's own opcodes instead: the RECT opcode (14) and three operands (11) from
# dbWireOpcode.h. One decoder serves every net, because deleting decoders from Tcl crashes this build.
set m7 [$tech findLayer M7]
set m7_level [$m7 getRoutingLevel]
set rect_opcodes {14 11 11 11}
set m7_shapes {}
set undecoded {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    set last ""
    set layer ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $point ne $last && [$layer getRoutingLevel] == $m7_level} {
                set half [expr {[$layer getWidth] / 2}]
                lassign $last xa ya
                lassign $point xb yb
                lappend m7_shapes [list "[$net getName] wire" [list \
                    [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
                    [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {$last ne ""} {
                lassign $last x y
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] ne $m7} continue
                    lappend m7_shapes [list "[$net getName] via" [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]]
                }
            }
            set layer [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            set codes {}
            set offsets {}
            for {set k 0} {$k < 4 && $index + $k < [$wire length]} {incr k} {
                lappend codes [expr {[$wire getOpcode [expr {$index + $k}]] & 0x1f}]
                lappend offsets [$wire getData [expr {$index + $k}]]
            }
            if {$codes ne $rect_opcodes || $last eq ""} {
                lappend undecoded "[$net getName] at opcode $index"
                continue
            }
            if {[$layer getRoutingLevel] == $m7_level} {
                lassign $last x y
                lassign $offsets rx0 ry0 rx1 ry1
                lappend m7_shapes [list "[$net getName] patch" [list [expr {$x + $rx0}] [expr {$y + $ry0}] [expr {$x + $rx1}] [expr {$y + $ry1}]]]
            }
        }
    }
}

# Reserved M7 bands
# Tracks 192k to 192k+63 of the M7 grid, counted from the die's west edge, are left to the core's
# L2 buses. Blockages must cover those tracks' wires, and no shape may come within spacing of them.
set m7_grid [$block findTrackGrid $m7]
set track_x {}
if {$m7_grid ne "NULL"} {
    foreach x [$m7_grid getGridX] { if {$x >= [$die xMin] && $x <= [$die xMax]} { lappend track_x $x } }
}
set track_x [lsort -integer -unique $track_x]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set bands {}
set keepouts {}
for {set first 0} {$first < [llength $track_x]} {incr first 192} {
    set last [expr {min($first + 63, [llength $track_x] - 1)}]
    set x0 [expr {[lindex $track_x $first] - $half_width}]
    set x1 [expr {[lindex $track_x $last] + $half_width}]
    lappend bands [list $x0 [$die yMin] $x1 [$die yMax]]
    lappend keepouts [list [expr {$x0 - $spacing}] [$die yMin] [expr {$x1 + $spacing}] [$die yMax]]
}
verdict m7_tracks [expr {[llength $track_x] > 0}] "[llength $track_x] M7 tracks across the die"

# Union area of rectangles inside a window, by compressed coordinates
proc covered_area {window rects} {
    lassign $window wx0 wy0 wx1 wy1
    set xs [list $wx0 $wx1]
    set ys [list $wy0 $wy1]
    set clipped {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set x0 [expr {max($x0, $wx0)}]
        set y0 [expr {max($y0, $wy0)}]
        set x1 [expr {min($x1, $wx1)}]
        set y1 [expr {min($y1, $wy1)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach rect $clipped {
                lassign $rect x0 y0 x1 y1
                if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
                    set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

set blockages {}
foreach obstruction [$block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    if {[$obstruction_box getTechLayer] eq $m7} { lappend blockages [box $obstruction_box] }
}
set uncovered {}
foreach band $bands {
    lassign $band x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set covered [covered_area $band $blockages]
    if {$covered < $area} {
        lappend uncovered [format "x %s..%s um %.1f%% covered" [um $x0] [um $x1] [expr {100.0 * $covered / $area}]]
    }
}
verdict m7_band_blockages [expr {[llength $bands] && ![llength $uncovered]}] \
    "[llength $bands] bands of 64 tracks in [llength $track_x], [llength $uncovered] not fully blocked [first $uncovered]"

# Supply straps and pins on M7
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getTopLayer] getRoutingLevel] != $m7_level && [[$via getBottomLayer] getRoutingLevel] != $m7_level} continue
            } elseif {[$sbox getTechLayer] ne $m7} {
                continue
            }
            lappend m7_shapes [list "[$net getName] strap" [box $sbox]]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[$pin_box getTechLayer] eq $m7} { lappend m7_shapes [list "[$bterm getName] pin" [box $pin_box]] }
        }
    }
}
set masters_on_m7 [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $masters_on_m7 $name]} {
        set found 0
        foreach obstruction [$master getObstructions] { if {[$obstruction getTechLayer] eq $m7} { set found 1 } }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] { if {[$geometry getTechLayer] eq $m7} { set found 1 } }
            }
        }
        dict set masters_on_m7 $name $found
    }
    if {[dict get $masters_on_m7 $name]} { lappend m7_shapes [list "[$inst getName] cell" [box [$inst getBBox]]] }
}

set intruders {}
foreach shape $m7_shapes {
    lassign $shape label rect
    foreach band $keepouts {
        if {[overlap $rect $band]} {
            lappend intruders "$label at [um [lindex $rect 0]],[um [lindex $rect 1]]"
            break
        }
    }
}
verdict m7_bands_empty [expr {![llength $intruders] && ![llength $undecoded]}] "$routed routed nets, [llength $m7_shapes] shapes on M7,\
    [llength $intruders] in a reserved band [first $intruders]; [llength $undecoded] patches not decoded [first $undecoded]"

# Scan chains
# Every flop is a scan flop on one of the chains from scan_in[k] to scan_out[k]. Buffers and
# inverters may stand between stages. The axi_clk flops fill one chain of their own.
set chain_count [setting SCAN_CHAINS 8]
set axi_chain [setting AXI_CHAIN 7]
set sync_pattern [setting SYNC_FIRST_PATTERN *sync_stage1*]

proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "undriven" }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[single_stage $inst]} {
            set net ""
            foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
        } else {
            return "[$inst getName]"
        }
    }
    return "unknown"
}

# Scan inputs and scan_out ports reached from a net, through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [plain [$bterm getName]]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[single_stage $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            }
        }
    }
    return $found
}

set flops {}
set plain {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
        lappend plain [$inst getName]
    }
}
verdict scan_flops [expr {[llength $flops] && ![llength $plain]}] "[llength $flops] scan flops, [llength $plain] flops without scan [first $plain]"

set visited [dict create]
set chain_faults {}
set lengths {}
set domains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [port "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks [dict create]
    set last ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $loads] next stages)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            if {[plain [$load getName]] ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at [plain [$load getName]]" }
            if {$last ne "" && [string match $sync_pattern [$last getName]]} {
                lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[dict exists $visited [$inst getName]]} {
            lappend chain_faults "chain $chain meets [$inst getName] twice"
            break
        }
        dict set visited [$inst getName] $chain
        dict incr clocks [clock_source [[$inst findITerm CLK] getNet]]
        incr length
        set last $inst
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq ""} {
            lappend chain_faults "chain $chain stops at [$inst getName], whose output is unconnected"
            break
        }
    }
    lappend lengths $length
    lappend domains "$chain:[join [dict keys $clocks] +]"
    set want [expr {$chain == $axi_chain ? "axi_clk" : "clk"}]
    if {[dict keys $clocks] ne [list $want]} { lappend chain_faults "chain $chain is clocked by [dict keys $clocks], not $want alone" }
}
set left_out {}
foreach inst $flops { if {![dict exists $visited [$inst getName]]} { lappend left_out [$inst getName] } }
verdict scan_chains [expr {![llength $chain_faults] && ![llength $left_out]}] \
    "$chain_count chains of [join $lengths /] flops, clocks [join $domains " "], [llength $left_out] scan flops on no chain [first $left_out]; [llength $chain_faults] faults [first $chain_faults]"

finish
