# KLAIPEDA-HDE top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic (12,000 cells), doubled as a ceiling
cells = 24000

[limits]
# 2% at 1.25x workload power is 1.6% at 1.0x, shared as 1.0% top + 0.6% lane
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock, functional and memory BIST at speed
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.25]

# register clock, synchronous at half the core rate
[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 17.392
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
optional = true

# test access port, asynchronous to both other clocks
[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz: chain 9 holds the test access port's flops
[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# map input, west edge: the map builder is adjacent
[[timing.port]]
name = "s_map_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# result stream, east edge: the guidance bridge is across the die
[[timing.port]]
name = "m_res_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# register interface, south edge, on the register clock
[[timing.port]]
name = "s_axil_*"
modes = ["func", "mbist"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

# test access port, south edge: no transfer while scan shifts
[[timing.port]]
name = "tms"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdi"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# throughput: the most core cycles any lane took for one interior site in the workload run
[[goal]]
figure = "bench_site_cycles"
max = 512

# outline at RTL freeze: 1.6:1 around the four lanes, their channels and the keep-out (4,283.04 x 2,672.46 um)
[[goal]]
figure = "die_area_um2"
max = 11446300
