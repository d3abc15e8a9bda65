# rbu scan shift

set_units -time ps -capacitance fF

# Clocks
# The tester drives one 100 MHz shift clock on both clock ports.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built and reads this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# scan_en is high for the whole shift, which also holds every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# clk: data ports
set clk_inputs [get_ports {ld_valid* ld_ref* ld_value* ld_tag* wb_ready fill_req_ready fill_rsp_valid fill_rsp_data*}]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set clk_outputs [get_ports {byp_kill* vd_replay* vd_trap* vd_tag* wb_valid wb_ref* wb_tag* fill_req_valid fill_req_addr*}]
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# axi_clk: AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$axi_outside -max 3000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$axi_outside -max 3000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan chain ends
# Chain 7 holds the axi_clk flops, so its ends are timed against axi_clk.
set axi_chain 7
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain == $axi_chain} continue
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 3000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$axi_outside -max 3000 [get_ports "scan_in\[$axi_chain\]"]
set_input_delay {*}$axi_outside -min 0 [get_ports "scan_in\[$axi_chain\]"]
set_output_delay {*}$axi_outside -max 3000 [get_ports "scan_out\[$axi_chain\]"]
set_output_delay {*}$axi_outside -min 0 [get_ports "scan_out\[$axi_chain\]"]

# Resets
# rst_n and axi_rst_n are asynchronous and each feeds only the first stage of its own two-flop
# synchronizer. The pin keeps the functional bound of one clk period, clock latency aside, and
# has no hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
