# Pin placement by interface: load pipes west, writeback north, fill east,
# AXI4-Lite, clocks, resets and scan south

set pin_length 0.24
set track_offset [dict create M4 0.012 M5 0.012]
set track_pitch 0.048

proc bus_bits {name msb lsb} {
  set bits {}
  if {$msb >= $lsb} {
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} { lappend bits "$name\[$bit\]" }
  } else {
    for {set bit $msb} {$bit <= $lsb} {incr bit} { lappend bits "$name\[$bit\]" }
  }
  return $bits
}

proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {[string first "$name\[" $bterm_name] == 0 && [regexp {\[(\d+)\]$} $bterm_name -> bit]} {
      lappend bits [list $bit $bterm_name]
    }
  }
  if {$bits eq {}} { error "port $name not found" }
  set names {}
  foreach entry [lsort -integer -decreasing -index 0 $bits] { lappend names [lindex $entry 1] }
  return $names
}

# Spread pins evenly from start to end (um, along the edge), each on a track
# of its layer. West and east pins run north to south, north and south pins
# west to east.
proc spread_pins {side pins start end} {
  global die_llx die_lly die_urx die_ury pin_length track_offset track_pitch
  set layer [expr {$side in {west east} ? "M4" : "M5"}]
  set count [llength $pins]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
  set previous -1
  set index 0
  foreach pin $pins {
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} { error "pin $pin not found" }
    set along [expr {$start + $index * $step}]
    set track [expr {round(($along - [dict get $track_offset $layer]) / $track_pitch)}]
    if {$track <= $previous && $side in {north south}} { set track [expr {$previous + 1}] }
    if {$previous >= 0 && $track >= $previous && $side in {west east}} { set track [expr {$previous - 1}] }
    set previous $track
    set along [expr {[dict get $track_offset $layer] + $track * $track_pitch}]
    switch $side {
      west  { set location [list [expr {$die_llx + $pin_length / 2}] $along]; set size [list $pin_length 0.024] }
      east  { set location [list [expr {$die_urx - $pin_length / 2}] $along]; set size [list $pin_length 0.024] }
      north { set location [list $along [expr {$die_ury - $pin_length / 2}]]; set size [list 0.024 $pin_length] }
      south { set location [list $along [expr {$die_lly + $pin_length / 2}]]; set size [list 0.024 $pin_length] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

# west: one group per pipe in its own quarter, pipe 0 at the north
set pin_margin 1.0
for {set pipe 0} {$pipe < 4} {incr pipe} {
  set top [expr {$core_ury - $pipe * $slice_height - $pin_margin}]
  set bottom [expr {$core_ury - ($pipe + 1) * $slice_height + $pin_margin}]
  set low64 [expr {64 * $pipe}]
  set low8 [expr {8 * $pipe}]
  set pins [concat \
    [list "ld_valid\[$pipe\]"] \
    [bus_bits ld_value [expr {$low64 + 63}] $low64] \
    [list "ld_ref\[$pipe\]"] \
    [bus_bits ld_tag [expr {$low8 + 7}] $low8] \
    [list "byp_kill\[$pipe\]" "vd_replay\[$pipe\]" "vd_trap\[$pipe\]"] \
    [bus_bits vd_tag [expr {$low8 + 7}] $low8]]
  spread_pins west $pins $top $bottom
}

# north: writeback over the channel, where its registers sit
set writeback_pins [concat wb_valid wb_ready [port_bits wb_ref] [port_bits wb_tag]]
set channel_middle [expr {([budget_x channel_x] + [budget_x data_x]) / 2.0}]
set writeback_span [expr {[llength $writeback_pins] * 8 * $track_pitch}]
spread_pins north $writeback_pins [expr {$channel_middle - $writeback_span / 2}] [expr {$channel_middle + $writeback_span / 2}]

# east: fill request and response beside the fill strip
set fill_pins [concat fill_req_valid fill_req_ready [port_bits fill_req_addr] fill_rsp_valid [port_bits fill_rsp_data]]
spread_pins east $fill_pins [expr {$core_ury - 0.05 * $core_height}] [expr {$core_lly + 0.05 * $core_height}]

# south: scan and clocks west of the AXI4-Lite slave, which sits under the queue
set test_pins [concat [port_bits scan_in] scan_en [port_bits scan_out]]
spread_pins south $test_pins [budget_x tlb_x] [expr {[budget_x slice_end] - 3.0}]
spread_pins south {clk rst_n axi_clk axi_rst_n} [expr {[budget_x slice_end] - 2.0}] [expr {[budget_x slice_end] - 0.5}]
set axi_pins {}
foreach port {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
              s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr
              s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp} {
  lappend axi_pins {*}[port_bits $port]
}
spread_pins south $axi_pins [budget_x slice_end] [budget_x queue_end]

# every port placed
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {$unplaced ne {}} { error "ports without a pin: $unplaced" }
