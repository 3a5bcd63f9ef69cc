# KLAIPEDA-HDE lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of one lane (17,000 cells), doubled as a ceiling
cells = 34000

[limits]
# 2% at 1.25x workload power is 1.6% at 1.0x, shared as 0.6% lane + 1.0% top
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# core clock, functional and memory BIST at speed
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.25]

# core clock during scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# outline at RTL freeze: 1.5:1 at 52% utilization of the routed lane (1,854.72 x 1,236.06 um)
[[goal]]
figure = "die_area_um2"
max = 2292600
