# Tracking engine top level: modes, memories, crossings, scan and power,
# shared with the metal-only revision kept in eco/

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

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_ring_n"]
modes = ["func"]
reason = "each domain's reset is asserted at once and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage[1]", "u_rst_smp.stage[1]"]
modes = ["func"]
reason = "the sample FIFO takes the other side's synchronized reset through a two-flop synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_fifo.wr_gray", "u_smp_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changes a step, three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.ack"]
reason = "ring request and acknowledge levels of the handshake between clk_ring and clk_core"

[[crossing]]
scheme = "other"
from = ["u_smp_fifo.*", "u_ring.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of a sample or ring clock chain drives its scan output, which the test access port reads only in shift mode; the units stand for whichever flop the stitch puts last"

[[crossing]]
scheme = "qualified"
from = ["u_smp_fifo.g_store[*].word"]
reason = "FIFO entries are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_addr", "u_ring.request_wdata", "u_ring.request_write"]
reason = "request fields are held from before the request level toggles until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_ring.response_rdata", "u_ring.response_status"]
reason = "response fields are held from before the acknowledge level toggles until the next request"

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
