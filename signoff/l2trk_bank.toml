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

# inputs that no logic reads
[[allow]]
what = "unread_input"
names = ["aid_data[64]", "aid_data[65]", "aid_data[66]", "aid_data[67]", "aid_data[68]", "aid_data[69]", "aid_data[70]", "aid_data[71]", "aid_data[72]", "aid_data[73]", "aid_data[74]", "aid_data[75]", "aid_data[76]", "aid_data[77]", "aid_data[78]", "aid_data[79]", "aid_data[80]", "aid_data[81]", "aid_data[82]", "aid_data[83]", "aid_data[84]", "aid_data[85]", "aid_data[86]", "aid_data[87]"]
reason = "aiding bits 87 to 64 are zero in every message type"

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

# the bank's own testbench, which drives its ports directly
[[extra_bench]]
top = "bank_tb"
files = ["tb/unit/bank_tb.sv"]
plusargs = ["+seed=1"]

# corner cases of the bank at its ports
[[extra_bench]]
top = "bank_corner_tb"
files = ["tb/unit/bank_corner_tb.sv"]
plusargs = ["+test=saturation", "+test=clamp", "+test=bist_loop", "+test=bist_regs", "+test=burst"]

# the memory test compare of every collar, read against the wrong background
[[extra_bench]]
top = "bank_compare_tb"
files = ["tb/unit/bank_compare_tb.sv"]
plusargs = ["+seed=1"]

# register writes that meet a proc of their slot
[[extra_bench]]
top = "bank_write_race_tb"
files = ["tb/unit/bank_write_race_tb.sv"]
plusargs = ["+seed=1"]

# release of the bank's reset, with accesses in its first cycle
[[extra_bench]]
top = "bank_reset_tb"
files = ["tb/unit/bank_reset_tb.sv"]
plusargs = ["+seed=1"]

# closed set copies at the bank's ports over three epochs, and the ring's
# stop and resume around closing samples
[[extra_bench]]
top = "bank_closed_tb"
files = ["tb/unit/bank_closed_tb.sv"]
plusargs = ["+test=closed", "+test=stop"]
