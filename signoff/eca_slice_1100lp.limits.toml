# The low-power revision of the slice's 1.1 GHz grade: the same function,
# outline, pins, bench and core clock of 0.909 ns as release 1.4, drawing
# at most 75.0 mW on the workload against the grade's 78.58 mW. The static
# drop is split 0.9% here and 2.1% in the top, 3% in all.
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.9

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# power on the workload, at the typical corner as in every release
[[goal]]
figure = "power_mw"
max = 75.0

# the standard cells' share, without the SRAMs, recorded beside it
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"

# the length of the workload that the power covers, recorded beside it
[[goal]]
figure = "workload_ns"
