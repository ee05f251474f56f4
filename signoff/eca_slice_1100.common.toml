[[macro]]
name = "fakeram_256x64"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eca_slice_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eca_slice_1100.sdc"]

# PORT BUDGETS
# Streams keep the top's budgets, since the top adds no register on them.
[[timing.port]]
name = ["sec_*", "old_*"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["chk_*", "pdl_*"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Registered at both ends, half the cycle each.
[[timing.port]]
name = ["iss_*", "done_*"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# The top's 450 ps and up to 200 ps of its wire to the west edge.
[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, so the RTL has the scan ports only"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "raw core reset, synchronized in the slice for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives reset straight to the flops"
