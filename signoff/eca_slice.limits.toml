kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at 52% utilization, held from RTL freeze
[[goal]]
figure = "die_area_um2"
max = 14000

# throughput and sector-to-delta latency from the workload run
[[goal]]
figure = "bench_chunk_cycles"
max = 264

[[goal]]
figure = "bench_sector_latency"
max = 10
