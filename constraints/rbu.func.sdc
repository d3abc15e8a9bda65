# rbu functional mode

set_units -time ps -capacitance fF

# Clocks
# axi_clk is divided from clk outside the block, and its rising edges fall on every other clk
# edge at the pins, so both waveforms start at 0 and every path between them is timed.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name axi_clk -period 2222 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built and reads this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# scan_en is low outside scan shift, so every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]

# Boundary
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the registers, through the register
# nearest that mean once the tree is built, and from the ideal edge before.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# clk: load results, west
set load_inputs [get_ports {ld_valid* ld_ref* ld_value* ld_tag*}]
set_input_delay {*}$clk_outside -max 400 $load_inputs
set_input_delay {*}$clk_outside -min 0 $load_inputs

# clk: bypass kill, west
set_output_delay {*}$clk_outside -max 445 [get_ports byp_kill*]
set_output_delay {*}$clk_outside -min 0 [get_ports byp_kill*]

# clk: verdicts, west
set verdict_outputs [get_ports {vd_replay* vd_trap* vd_tag*}]
set_output_delay {*}$clk_outside -max 555 $verdict_outputs
set_output_delay {*}$clk_outside -min 0 $verdict_outputs

# clk: writeback, north
set_input_delay {*}$clk_outside -max 500 [get_ports wb_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports wb_ready]
set writeback_outputs [get_ports {wb_valid wb_ref* wb_tag*}]
set_output_delay {*}$clk_outside -max 500 $writeback_outputs
set_output_delay {*}$clk_outside -min 0 $writeback_outputs

# clk: fill port, east
set fill_inputs [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data*}]
set_input_delay {*}$clk_outside -max 610 $fill_inputs
set_input_delay {*}$clk_outside -min 0 $fill_inputs
set fill_outputs [get_ports {fill_req_valid fill_req_addr*}]
set_output_delay {*}$clk_outside -max 610 $fill_outputs
set_output_delay {*}$clk_outside -min 0 $fill_outputs

# axi_clk: AXI4-Lite slave, south
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan chain ends, south
# Only the tester drives scan_in and reads scan_out, and only in shift. Here they take a nominal
# 100 ps each way, which leaves each chain end most of a period of its own clock. Chain 7 holds
# the axi_clk flops.
set axi_chain 7
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain == $axi_chain} continue
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 100 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 100 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$axi_outside -max 100 [get_ports "scan_in\[$axi_chain\]"]
set_input_delay {*}$axi_outside -min 0 [get_ports "scan_in\[$axi_chain\]"]
set_output_delay {*}$axi_outside -max 100 [get_ports "scan_out\[$axi_chain\]"]
set_output_delay {*}$axi_outside -min 0 [get_ports "scan_out\[$axi_chain\]"]

# Resets
# rst_n and axi_rst_n are asynchronous and each feeds only the first stage of its own two-flop
# synchronizer. The pin is bounded to one clk period, clock latency aside, and has no hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
