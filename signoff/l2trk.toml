# Tracking engine top-level sign-off
include = ["signoff/l2trk.limits.toml", "flow/l2trk_taps.toml"]
design = "designs/l2trk.json"
patience = 3

[files]
synth = "build/l2trk/synth/l2trk.v"
def = "build/l2trk/final.def"
gds = "build/l2trk/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/l2trk.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2trk.sdc"]

# memories and the hardened bank
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the bank's memories, since the bank's RTL stands in the top's design
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "l2trk_bank"
lef = "build/l2trk_bank/abstract/l2trk_bank.lef"
gds = "build/l2trk_bank/final.gds"
lib = { slow = "build/l2trk_bank/abstract/l2trk_bank_slow.lib", typical = "build/l2trk_bank/abstract/l2trk_bank_typ.lib", fast = "build/l2trk_bank/abstract/l2trk_bank_fast.lib" }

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
