# Correlator bank sign-off
include = "signoff/l2trk_bank.limits.toml"
design = "designs/l2trk_bank.json"
patience = 3

[files]
synth = "build/l2trk_bank/synth/l2trk_bank.v"
def = "build/l2trk_bank/final.def"
gds = "build/l2trk_bank/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/l2trk_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2trk_bank.sdc"]

# port budgets: a register in the spine, buffered wire and the port register
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the top's output FIFO, for the bench that tests the bank where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# power from the workload's busy window
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
