# rbu revision C (CTRL.NO_INSTALL) sign-off configuration

include = "signoff/rbu.limits.toml"
name = "rbu_revc"
design = "eco/revc_design.json"

# axi_clk is divided from clk outside the block, and its rising edges fall on every other clk edge.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/revc/synth.v"
odb = "build/revc/6_final.odb"
gds = "build/revc/final.gds"

# Revision C is a metal-only change of revision B's final database: spare cells and existing pins
# are only rewired, so every cell keeps its master and place, and the masks from M5 up stay.
[frozen]
start = "build/revb/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9", "Pad"]
reason = "the edit only rewires spare cells and existing pins, and routes the changed nets on M2 to M4, so revision B's cells, clock tree and upper wiring carry over"

# The edit changes the connections of 28 nets (build/revc/reports/metal_edit.txt), and only those
# may be routed again.
[[goal]]
figure = "nets_rerouted"
max = 28

# Power and area, recorded without a bound. The release's own targets for them are judged by
# make release-targets against the previous release.
[[goal]]
figure = "power_mw"

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "leakage_power_mw"

[[goal]]
figure = "cell_area_um2"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rbu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbu.shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x28"
model = ["build/revc/src/sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/revc/src/sim/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test enables are added by the flow after synthesis"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, through its own two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "asynchronous AXI reset, through its own two-flop synchronizer in axi_clk"

# Power
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Port drivers and loads, the specification's
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Shift-mode port budgets, the specification's
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan chain ends in functional mode. Only the tester uses them, and only in shift, so this
# nominal budget is the project's own.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# Outputs that the interface fixes: the kind field's top bit (kinds 1 and 2 only), the
# corrected reference's aligned low bits, OKAY responses, and read-data bits above the
# widest register (STATUS ends at bit 18)
[[allow]]
what = "constant_output"
names = [
    "fill_req_addr[2]", "wb_ref[0]", "wb_ref[1]", "wb_ref[2]", "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]",
    "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]",
    "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]",
]
reason = "the interface fixes these bits: fill kinds are 1 and 2, references are 8-byte aligned, every response is OKAY, and no register has bits above 18"

# Inputs that carry nothing the interface uses: response bits above the to-offset, the
# byte offset of AXI addresses, and write data above the widest writable register
[[allow]]
what = "unread_input"
names = [
    "fill_rsp_data[42]", "fill_rsp_data[43]", "fill_rsp_data[44]", "fill_rsp_data[45]", "fill_rsp_data[46]", "fill_rsp_data[47]", "fill_rsp_data[48]", "fill_rsp_data[49]",
    "fill_rsp_data[50]", "fill_rsp_data[51]", "fill_rsp_data[52]", "fill_rsp_data[53]", "fill_rsp_data[54]", "fill_rsp_data[55]", "fill_rsp_data[56]", "fill_rsp_data[57]",
    "fill_rsp_data[58]", "fill_rsp_data[59]", "fill_rsp_data[60]", "fill_rsp_data[61]", "fill_rsp_data[62]", "fill_rsp_data[63]", "fill_rsp_data[64]", "fill_rsp_data[65]",
    "fill_rsp_data[66]", "fill_rsp_data[67]", "fill_rsp_data[68]", "fill_rsp_data[69]", "fill_rsp_data[70]", "fill_rsp_data[71]", "fill_rsp_data[72]", "fill_rsp_data[73]",
    "fill_rsp_data[74]", "fill_rsp_data[75]", "fill_rsp_data[76]", "fill_rsp_data[77]", "fill_rsp_data[78]", "fill_rsp_data[79]", "fill_rsp_data[80]", "fill_rsp_data[81]",
    "fill_rsp_data[82]", "fill_rsp_data[83]", "fill_rsp_data[84]", "fill_rsp_data[85]", "fill_rsp_data[86]", "fill_rsp_data[87]", "fill_rsp_data[88]", "fill_rsp_data[89]",
    "fill_rsp_data[90]", "fill_rsp_data[91]", "fill_rsp_data[92]", "fill_rsp_data[93]", "fill_rsp_data[94]", "fill_rsp_data[95]", "fill_rsp_data[96]", "fill_rsp_data[97]",
    "fill_rsp_data[98]", "fill_rsp_data[99]", "fill_rsp_data[100]", "fill_rsp_data[101]", "fill_rsp_data[102]", "fill_rsp_data[103]", "fill_rsp_data[104]", "fill_rsp_data[105]",
    "fill_rsp_data[106]", "fill_rsp_data[107]", "fill_rsp_data[108]", "fill_rsp_data[109]", "fill_rsp_data[110]", "fill_rsp_data[111]", "fill_rsp_data[112]", "fill_rsp_data[113]",
    "fill_rsp_data[114]", "fill_rsp_data[115]", "fill_rsp_data[116]", "fill_rsp_data[117]", "fill_rsp_data[118]", "fill_rsp_data[119]", "fill_rsp_data[120]", "fill_rsp_data[121]",
    "fill_rsp_data[122]", "fill_rsp_data[123]", "fill_rsp_data[124]", "fill_rsp_data[125]", "fill_rsp_data[126]", "fill_rsp_data[127]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
    "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
    "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
    "s_axi_wstrb[3]",
]
reason = "fill responses use bits 41:0 only, registers are decoded on address bits 11:2, and no writable register has bits above 17, so byte lane 3 and data bits 31:18 are never stored"

# Hand-off views of revision C: the abstract and the timing models of both modes
[[rebuilt]]
committed = "views/revc/rbu.lef"
built = "build/revc/views/rbu.lef"

[[rebuilt]]
committed = "views/revc/rbu_*.lib"
built = "build/revc/views/rbu_*.lib"
