# dassie_corr: limits of the specification

kind = "block"
kit = "asap7"

# twice the planned size of about 52,000 placed cells
cells = 104000

[limits]
# 3% per rail at 1.25 times full-load power; static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each macro as accessed every cycle
[power.macro_mw]
fakeram_256x64 = 1.0
fakeram_256x128 = 1.6
fakeram7_64x256 = 2.0

# clocks, the same in every mode

[[timing.clock]]
name = "core_clk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 1.2]

# sample input and dump output

[[timing.port]]
name = "in_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "out_*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.515]

# configuration ring

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.6]

# in test modes a functional port keeps its share of the clock that times it

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_pct = [0.0, 55.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift", "capture"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift", "capture"]
output_pct = [0.0, 45.0]

# test access port

[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 20.0]

# every port

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput: 17 dumps every 16 cycles
[[goal]]
figure = "bench_dumps_per_kcycle"
min = 1062.5

# outline fixed at RTL freeze: 215.136 x 179.280 um, width 1.2 times height at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 38569.0
max = 38570.2
