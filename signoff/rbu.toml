# rbu sign-off configuration

include = "signoff/rbu.limits.toml"
design = "design.json"

# axi_clk is divided from clk outside the block, and its rising edges fall on every other clk edge.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/rbu/synth.v"
odb = "build/rbu/6_final.odb"
gds = "build/rbu/final.gds"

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
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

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
