[[macro]]
name = "fakeram_256x64"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eca_top_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eca_top_1100.sdc"]

# PORT BUDGETS
# Scan and raw resets sit on the west edge beside the descriptor ports.
[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n", "hresetn"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Shift mode keeps the functional budgets, of which 400 ps is the least.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, so the RTL has the scan ports only"

# RESETS
# Each slice synchronizes rst_n itself, and the slice's own sign-off checks
# that crossing, which the top sees only as a pin of the hardened block.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice0.rst_n", "u_slice1.rst_n", "u_slice2.rst_n", "u_slice3.rst_n"]
modes = ["func"]
reason = "the raw core reset enters each hardened slice, whose own synchronizer takes it for assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "raw resets, each synchronized in its own domain for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives reset straight to the flops"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.config_request", "u_ahb_slave.snapshot_acknowledge", "u_ahb_slave.ahb_up", "u_core_regs.config_acknowledge", "u_core_regs.snapshot_request", "u_core_regs.core_up"]
reason = "request, acknowledge and up flags, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.config_hold"]
to = ["u_core_regs.slice_enable"]
reason = "slice enables held on hclk and taken on clk only after the synchronized config request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snapshot_entries", "u_core_regs.snapshot_occupancy", "u_core_regs.snapshot_high_water", "u_core_regs.snapshot_counters"]
to = ["u_ahb_slave.copy_entries", "u_ahb_slave.copy_occupancy", "u_ahb_slave.copy_high_water", "u_ahb_slave.copy_counters"]
reason = "status snapshot held on clk and copied on hclk behind a clock gate that the synchronized snapshot request opens"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register block answers every transfer alike, whatever its burst, protection or sequential flag, and its only writable register is the four slice enables"
