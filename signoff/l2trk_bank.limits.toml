# Rother-L2TRK correlator bank, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 27,000 cells of one bank
cells = 54000

# 0.6 % of the 2 % budget at 1.25 times virus power, restated at workload power
[limits]
ir_drop_pct = 0.48

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

# scan shift from the chip's TAP at 20 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# outline at RTL freeze: three banks across the north arm and two bank heights
# beside the spine fix it at 1,025 by 1,220 um, which holds the bank at 62%
[[goal]]
figure = "die_area_um2"
max = 1250500
