# Instances, connections and M7 shapes of a database, for layout_picture.py (lengths in um)

read_db $::env(ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(BOXES) w]

proc um {rect} {
    format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $::scale}] [expr {[$rect yMin] / $::scale}] \
        [expr {[$rect xMax] / $::scale}] [expr {[$rect yMax] / $::scale}]
}

puts $out "die [um [$block getDieArea]]"
puts $out "core [um [$block getCoreArea]]"

# Instances without fill and taps
set index [dict create]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    dict set index [$inst getName] $count
    puts $out "inst $count [$inst getName] [$master getName] [$master getType] [um [$inst getBBox]]"
    incr count
}

# Signal nets: driver, then loads, as instance/pin or port:NAME
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set item "[dict get $index [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { lappend drivers $item } elseif {[$iterm isInputSignal]} { lappend loads $item }
    }
    foreach bterm [$net getBTerms] {
        set item "port:[$bterm getName]"
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers $item } else { lappend loads $item }
    }
    if {[llength $drivers] && [llength $loads]} { puts $out "net [join $drivers ,] [join $loads " "]" }
}

# M7 shapes of signal wires, supply wires and pins
# Wires are decoded point by point. The Tcl binding of the decoder's getRect wants pointers, so a
# patch is read from the wire's own opcodes: RECT (14) and three operands (11).
set m7 [[ord::get_db_tech] findLayer M7]
set decoder [odb::dbWireDecoder]
proc m7_box {x0 y0 x1 y1} {
    puts $::out [format "m7 signal %.3f %.3f %.3f %.3f" [expr {$x0 / $::scale}] [expr {$y0 / $::scale}] \
        [expr {$x1 / $::scale}] [expr {$y1 / $::scale}]]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $m7} { puts $out "m7 supply [um $sbox]" }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set last ""
    set layer ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $point ne $last && $layer eq $m7} {
                set half [expr {[$m7 getWidth] / 2}]
                lassign $last xa ya
                lassign $point xb yb
                m7_box [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {$last ne ""} {
                lassign $last x y
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $m7} {
                        m7_box [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
                    }
                }
            }
            set layer [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_RECT && $layer eq $m7 && $last ne ""} {
            set at [$decoder getJunctionId]
            set offsets {}
            for {set k 0} {$k < 4} {incr k} { lappend offsets [$wire getData [expr {$at + $k}]] }
            lassign $last x y
            lassign $offsets rx0 ry0 rx1 ry1
            m7_box [expr {$x + $rx0}] [expr {$y + $ry0}] [expr {$x + $rx1}] [expr {$y + $ry1}]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[$pin_box getTechLayer] eq $m7} { puts $out "m7 pin [um $pin_box]" }
        }
    }
}

# Reserved bands: 64 of every 192 M7 tracks from the die's west edge
set die [$block getDieArea]
set grid [$block findTrackGrid $m7]
set tracks {}
if {$grid ne "NULL"} {
    foreach x [$grid getGridX] { if {$x >= [$die xMin] && $x <= [$die xMax]} { lappend tracks $x } }
}
set tracks [lsort -integer -unique $tracks]
set half [expr {[$m7 getWidth] / 2}]
for {set first 0} {$first < [llength $tracks]} {incr first 192} {
    set last [expr {min($first + 63, [llength $tracks] - 1)}]
    puts $out [format "band %.3f %.3f" [expr {([lindex $tracks $first] - $half) / $scale}] [expr {([lindex $tracks $last] + $half) / $scale}]]
}
close $out
puts "layout_boxes: $count instances, [llength $tracks] M7 tracks"
