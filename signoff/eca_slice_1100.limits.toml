# The 1.1 GHz grade of the slice: the same function, outline, pins and bench
# as release 1.3, closed with a core clock of 0.909 ns. The static drop is
# split 0.9% here and 2.1% in the top, 3% in all.
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.9

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 4 mW per active macro at 1.0 GHz, raised with the clock
[power]
macro_mw.fakeram_256x64 = 4.4

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the outline of the 1.0 GHz grade, so the grade drops into the same top
[[goal]]
figure = "die_area_um2"
max = 14000

# throughput and sector-to-delta latency from the workload run, in cycles
[[goal]]
figure = "bench_chunk_cycles"
max = 264

[[goal]]
figure = "bench_sector_latency"
max = 10
