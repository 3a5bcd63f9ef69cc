include = "signoff/hde_top.limits.toml"
design = "design.json"
patience = 4

# clk and reg_clk come from one source, edge aligned
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/hde_top/results/ihp-sg13g2/hde_top/base/1_2_yosys.v"
odb = "build/hde_top/results/ihp-sg13g2/hde_top/base/6_final.odb"
# the flow's GDS with the front-end and metal fill that scripts/fill_gds.py adds
gds = "build/hde_top/fill/hde_top_filled.gds"

# The kit's extra DRC rules are left out, as a release leaves them out above 10,000 cells: on the whole top they ran
# for over an hour beside the main deck
[decks]
extra_rules = false

# modes
[[mode]]
name = "func"
sdc = ["constraints/hde_top/func.sdc", "constraints/hde_top/clocks.sdc", "constraints/hde_top/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hde_top/shift.sdc", "constraints/hde_top/clocks.sdc", "constraints/hde_top/ports.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hde_top/mbist.sdc", "constraints/hde_top/clocks.sdc", "constraints/hde_top/ports.sdc"]

# SRAMs, simulated by the bench's own model with its upset hook
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/hde_upset_pkg.sv", "tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/hde_upset_pkg.sv", "tb/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# lane partition, hardened
[[macro]]
name = "hde_lane"
lef = "build/hde_lane/abstract/hde_lane.lef"
gds = "build/hde_lane/fill/hde_lane_filled.gds"
lib = { slow = "build/hde_lane/abstract/hde_lane_slow.lib", typical = "build/hde_lane/abstract/hde_lane_typ.lib", fast = "build/hde_lane/abstract/hde_lane_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "the core reset is asserted and released by a two-flop synchronizer on clk (specification, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset.stage1"]
reason = "the register reset is asserted and released by a two-flop synchronizer on reg_clk's domain (specification, Clocks, resets and modes)"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.running", "u_tap.mbist_enable", "u_tap.u_done_sync.data_out"]
reason = "BIST enable and the TAP's synchronized done from tck into clk, and BIST done and running from clk into tck, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bank_fail_q", "u_mbist.lane_fail_q"]
to = ["u_tap.data_shift_q"]
reason = "the fail flags change only in a March C- run, which clears them only once the TAP's synchronized done, brought back into clk, reads 0; rst_n leaves them. So they hold still while the TAP can see done high, and the TAP captures them only while its synchronized done is high"

[[crossing]]
scheme = "other"
from = ["u_tap.data_shift_q"]
to = ["scan_out"]
reason = "a scan chain path into scan_out, which carries data only while shifting; out of the shift mode scan_en holds the chains still. Chain 9 ends on whichever bit of the TAP's data register the stitching by location puts last (bit 8 in the sixth pass, bit 7 in the seventh), so the entry names the register"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func", "mbist"]
reason = "scan data into the lanes' chains, timed in the shift mode; in func and mbist scan_en at 0 deselects every scan input that scan_in reaches inside the lanes, so the SDC false path there (constraints/hde_top/func.sdc) leaves these inputs untimed, with its proof in scripts/check_scan_in.tcl"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST is an asynchronous reset of the TAP, applied and released with TCK held, as the standard has it"

# Outputs that the interface specification holds constant: bit 0 of BRESP and RRESP, since the only responses are
# OKAY (0) and SLVERR (2), and the read data bits above each register's width, which read 0
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[19]",
  "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]",
  "s_axil_rdata[26]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "the interface specification: responses are OKAY or SLVERR only, and register bits above a register's width read 0"

# Inputs that the specification leaves unread: WSTRB (every write is a whole word), the write data above the widest
# writable register, and the four bits of each map field that the receiver replaces with the sample's residue check
[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[*]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
  "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
  "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
  "s_axil_wdata[30]", "s_axil_wdata[31]", "s_map_tdata[12]", "s_map_tdata[13]", "s_map_tdata[14]", "s_map_tdata[15]",
  "s_map_tdata[28]", "s_map_tdata[29]", "s_map_tdata[30]", "s_map_tdata[31]", "s_map_tdata[44]", "s_map_tdata[45]",
  "s_map_tdata[46]", "s_map_tdata[47]", "s_map_tdata[60]", "s_map_tdata[61]", "s_map_tdata[62]", "s_map_tdata[63]"]
reason = "the interface specification: WSTRB is ignored, writable registers are at most 16 bits wide, and the map receiver replaces bits 16*i+15 to 16*i+12 of each field with its residue check"

# Lockup latches where the top's second chain passes from one clock domain to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the earlier domain's clock is low, hold each shifted bit for half a cycle where a chain crosses from clk to reg_clk and from reg_clk to tck; a test-mode structure only"

# Scan ports, the project's own budget: half the core period in every mode
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]

# In scan shift the functional interfaces keep the budgets of the specification
[[timing.port]]
name = "s_map_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "m_res_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

# The TAP takes no transfer while scan shifts, so the specification's budgets cover func and mbist only; in shift
# its ports keep the project's own budget, a quarter of the 40 ns period
[[timing.port]]
name = "tms"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdi"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
modes = ["shift"]
output_ns = [0.0, 10.0]

# The one-cycle clear of STATUS.framing_error: a copy of the RTL with the release 1.0 clear, which lasts the whole
# register cycle of the write, must fail the registers run's race of a set and its clear
[[fault]]
name = "status_clear_two_cycles"
patch = "tests/cases/status_clear_two_cycles.patch"
fails = "bench"

# The register reset alone clears the AXI4-Lite channels: a copy of the RTL whose channels clear only while both
# synchronized resets are low must fail the resets run (reset_alone_handshake and register_reset_transfer)
[[fault]]
name = "register_channels_both_resets"
patch = "tests/cases/register_channels_both_resets.patch"
fails = "bench"
