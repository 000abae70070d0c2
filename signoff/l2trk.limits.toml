# Rother-L2TRK top level: sample FIFO, fan-out, observables, measurement output, register ring, BIST
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 17,000 cells of the top's own logic
cells = 34000

# 1.4 % of the 2 % budget at 1.25 times virus power, restated at workload power
[limits]
ir_drop_pct = 1.12

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# scan shift from the chip's TAP at 20 MHz on all three clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# port budgets, functional mode; the first entry that matches a port binds
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["epoch"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["meas_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["aid_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.2]

# other core ports take the aiding input and measurement output budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20.0

# scan shift: every port at the ring's 20 MHz figures
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# sustained throughput of the workload run, all channels on
[[goal]]
figure = "bench_channel_msps"
min = 50.0

[[goal]]
figure = "bench_samples_dropped"
max = 0

# outline at RTL freeze: the L's bounding box, 3,160 by 2,635 um
[[goal]]
figure = "die_area_um2"
max = 8326600
