# The 1.1 GHz grade of the top: the same function, outline, pins and bench
# as release 1.3, closed with a core clock of 0.909 ns. The neighbours keep
# their port budgets in ns, so the grade takes no time from the chip. The
# static drop is split 2.1% here and 0.9% in each slice, 3% in all.
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"

# 4 mW per active macro at 1.0 GHz, raised with the clock
[power]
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
