include = "signoff/eca_slice.limits.toml"
design = "designs/eca_slice.json"

[files]
synth = "build/synth/eca_slice/eca_slice.v"

[[macro]]
name = "fakeram_256x64"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eca_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eca_slice.sdc"]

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
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["iss_desc[16]", "iss_desc[17]", "iss_desc[18]", "iss_desc[19]", "iss_desc[20]", "iss_desc[21]", "iss_desc[22]", "iss_desc[23]", "iss_desc[24]", "iss_desc[25]", "iss_desc[26]", "iss_desc[27]", "iss_desc[28]", "iss_desc[29]", "iss_desc[30]", "iss_desc[31]", "iss_desc[32]", "iss_desc[33]", "iss_desc[34]", "iss_desc[35]", "iss_desc[36]", "iss_desc[37]", "iss_desc[38]", "iss_desc[39]", "iss_desc[40]", "iss_desc[41]", "iss_desc[42]", "iss_desc[43]", "iss_desc[44]", "iss_desc[45]", "iss_desc[46]", "iss_desc[47]", "iss_desc[48]", "iss_desc[49]", "iss_desc[50]", "iss_desc[51]", "iss_desc[52]", "iss_desc[53]", "iss_desc[54]", "iss_desc[55]", "iss_desc[56]", "iss_desc[57]", "iss_desc[58]", "iss_desc[59]", "iss_desc[60]", "iss_desc[61]", "iss_desc[62]", "iss_desc[63]", "iss_desc[64]", "iss_desc[65]", "iss_desc[66]", "iss_desc[67]", "iss_desc[68]", "iss_desc[69]", "iss_desc[70]", "iss_desc[71]"]
reason = "the stripe and fragment fields (descriptor bits 71:16) are the tracker's key, which the slice never reads"
