# Read-barrier unit: the specification's sign-off limits

kind = "block"
kit = "asap7"

# planned size: about 48,000 placed cells
cells = 48000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_64x28 = 1.5, fakeram_256x128 = 6.0 }

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

# clocks, scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets, functional mode, against the mean clock arrival
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.400]
against = "mean"

[[timing.port]]
name = "byp_kill*"
modes = ["func"]
output_ns = [0.0, 0.445]
against = "mean"

[[timing.port]]
name = "vd_*"
modes = ["func"]
output_ns = [0.0, 0.555]
against = "mean"

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
against = "mean"

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
against = "mean"

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
against = "mean"

# sustained throughput, from the testbench's workload run
[[goal]]
figure = "bench_refs_per_cycle"
min = 4.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

# outline fixed at RTL freeze: a 102.816 x 205.2 um die at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 21098.0
