# The low-power revision of the top's 1.1 GHz grade: the same function,
# outline, pins, bench and core clock of 0.909 ns as release 1.4, with the
# whole block, slices and SRAMs included, drawing at most 326.0 mW on the
# workload against the grade's 343.17 mW. The neighbours keep their port
# budgets in ns. The static drop is split 2.1% here and 0.9% in each slice,
# 3% in all.
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"

# 4 mW per active macro at 1.0 GHz, raised with the clock;
# measured as in every release: the functional mode at the typical corner,
# over the whole of the bench's workload run
[power]
mode = "func"
corner = "TT"
workload = "test=workload"
from_ns = 0.0
macro_mw.fakeram_256x64 = 4.4

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# AHB-Lite fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge
[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# south edge
[[timing.port]]
name = "sec_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "old_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# north edge
[[timing.port]]
name = "chk_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "pdl_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# throughput and sector-to-delta latency from the workload run, in cycles
[[goal]]
figure = "bench_chunk_cycles"
max = 264

[[goal]]
figure = "bench_sector_latency"
max = 10

# the outline of the 1.0 GHz grade: 2x2 slices, channels of 10 um at most, 4:3
[[goal]]
figure = "die_area_um2"
max = 83200

# power on the workload, slices and SRAMs included, at the typical corner as
# in every release
[[goal]]
figure = "power_mw"
max = 326.0

# the top's own standard cells, without the slices and SRAMs, recorded beside it
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"

# the length of the workload that the power covers, recorded beside it
[[goal]]
figure = "workload_ns"
