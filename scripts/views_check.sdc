# One rbu in a wrapper, every port timed against its clock at the wrapper's pins

set_units -time ps -capacitance fF

# Clocks
# Shift mode runs both clocks at the 100 MHz scan clock.
set shift [expr {$::env(CHECK_MODE) eq "shift"}]
create_clock -name clk -period [expr {$shift ? 10000 : 1111}] [get_ports clk]
create_clock -name axi_clk -period [expr {$shift ? 10000 : 2222}] [get_ports axi_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The shift models leave scan_en live, timed at both clocks.
if {$shift} {
  set_input_delay 0 -clock clk [get_ports scan_en]
  set_input_delay 0 -clock axi_clk -add_delay [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Boundary
set_load $::env(CHECK_LOAD_FF) [all_outputs]
set data_inputs [get_ports {ld_* wb_ready fill_req_ready fill_rsp_* rst_n axi_rst_n scan_en scan_in* s_axi_*}]
# slew=PS stands for a driver: that transition at every data input, with no driver delay
if {[string match slew=* $::env(CHECK_DRIVER)]} {
  set_input_transition [string range $::env(CHECK_DRIVER) 5 end] $data_inputs
} else {
  set_driving_cell -lib_cell $::env(CHECK_DRIVER) -pin Y $data_inputs
}

# Ports
# Delays of zero leave each port's slack equal to its own arc. Chain 7 is on axi_clk.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay 0 -clock clk [get_ports {ld_* wb_ready fill_req_ready fill_rsp_* rst_n}]
set_input_delay 0 -clock clk $clk_scan_inputs
set_output_delay 0 -clock clk [get_ports {byp_kill* vd_* wb_valid wb_ref* wb_tag* fill_req_valid fill_req_addr*}]
set_output_delay 0 -clock clk $clk_scan_outputs
set_input_delay 0 -clock axi_clk [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready axi_rst_n scan_in[7]}]
set_output_delay 0 -clock axi_clk [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* scan_out[7]}]

# Resets
# rst_n and axi_rst_n feed only their synchronizers' first stages, and as in the block's own
# constraints they have no hold check.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
