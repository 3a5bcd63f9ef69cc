# Top level setup

export DESIGN_NAME = hde_top
include $(PROJECT_ROOT)/flow/lib/common.mk

# Sources, with the lanes as hardened blocks; the ECO's synthesis reads the patched copy (HDE_RTL, 'make eco-synth')
HDE_RTL ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(HDE_RTL)/hde_pkg.sv \
                       $(sort $(wildcard $(HDE_RTL)/common/*.sv)) \
                       $(sort $(wildcard $(HDE_RTL)/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/hde_top/flow.sdc

# Constraints by mode, as sign-off reads them
export MODES = flow func shift mbist
export SDC_flow = $(SDC_FILE)
export SDC_func = constraints/hde_top/func.sdc constraints/hde_top/clocks.sdc constraints/hde_top/ports.sdc
export SDC_shift = constraints/hde_top/shift.sdc constraints/hde_top/clocks.sdc constraints/hde_top/ports.sdc
export SDC_mbist = constraints/hde_top/mbist.sdc constraints/hde_top/clocks.sdc constraints/hde_top/ports.sdc

# Lane views from the placed lane, and the result bank SRAMs
LANE_VIEWS = $(PROJECT_ROOT)/build/hde_lane/abstract
RESULT_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_HOME)/lef/$(RESULT_SRAM).lef $(LANE_VIEWS)/hde_lane.lef
# Gate and diode areas behind the lane's input pins, for the repair and fix stages' antenna checks
export LANE_ANTENNA = $(LANE_VIEWS)/hde_lane.antenna
export ADDITIONAL_LIBS = $(SRAM_HOME)/lib/$(RESULT_SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/hde_lane_slow.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_HOME)/lib/$(RESULT_SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/hde_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_HOME)/lib/$(RESULT_SRAM)_fast_1p32V_m55C.lib $(LANE_VIEWS)/hde_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_HOME)/lib/$(RESULT_SRAM)_typ_1p20V_25C.lib $(LANE_VIEWS)/hde_lane_typ.lib
export ADDITIONAL_GDS = $(SRAM_HOME)/gds/$(RESULT_SRAM).gds

# Synchronizer flops stay plain, out of the scan chains
export SCAN_EXCLUDE = u_core_reset.* u_register_reset.* *u_enable_sync.* *u_done_sync.* *u_running_sync.* *u_tap_done_sync.*

# Routing up to TopMetal1; TopMetal2 carries power only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Outline, 1.6:1
# Two lanes of 1,854.72 by 1,236.06 um side by side with a 38.40 um channel, and a 515 um east column for the
# keep-out and the top's own logic, make the core 4,262.88 um wide. Two lanes high with a 37.80 um channel, on a
# 139.86 um south strip, make it 2,649.78 um high.
export DIE_AREA = 0 0 4283.04 2672.46
export CORE_AREA = 10.08 11.34 4272.96 2661.12

# Scan chains of this level, by scan port index
export SCAN_CHAIN_PORTS = 8 9

# ECO hooks held through the floorplan's dead-logic removal, then the registers released before scan replacement
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/hde_top/keep_hooks.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/hde_top/release_hooks.tcl

# Floorplan, pins and grid
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/hde_top/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/hde_top/pins.tcl
# Pins on the west and east edges on Metal3, which the map pins need
export IO_PLACER_H = Metal3
export PDN_TCL = $(PROJECT_ROOT)/flow/hde_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/hde_top/taps.tcl

# Placement
# The map input stage and the relay stages stand in their own regions (relay_regions.tcl at the floorplan): held there
# through global placement, then fenced into them for repair and legalization, with the repair's buffers on their
# nets adopted and other cells moved out before legalization
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/hde_top/relay_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/hde_top/relay_fences.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/hde_top/relay_adopt.tcl

# The legalizer may move a cell up to 600 um: the largest move is about 280 um, of the wire buffers that the repair
# after global placement puts over lane 2 on the lanes' output nets, which go to the vertical channel.
export PLACE_DENSITY = 0.55
export DETAIL_PLACEMENT_ARGS = -max_displacement {600 300}

# Global placement ends with no cell in the keep-out: the cells that its spreading leaves over the keep-out's edges
# are moved just outside (keepout_snap.tcl), which 'make check-placement-top' checks
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/hde_top/keepout_snap.tcl

# Repair with a fifth of margin on slew and capacitance, as in the lane, where routed wires at the SRAM pins came out
# longer than the global routing estimate
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Antenna diodes at the lanes' edges before global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/hde_top/antennas.tcl

# Decap in every row, so that the narrow rows of the channels hold it too
export DECAP_CELL = sg13g2_decap_4
export DECAP_EVERY_ROW = 1

# The lanes' layout, for the GDS merge
export ADDITIONAL_GDS += $(PROJECT_ROOT)/build/hde_lane/results/ihp-sg13g2/hde_lane/base/6_final.gds

# Global routing by flow/hde_top/global_route.tcl ('make grt-top'), with congestion allowed: the horizontal channel's
# east end keeps about 20 overflowing gcells after 30 iterations, which detailed routing clears
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion

# Clock trees: the map relay's regions are released (relay_release.tcl), and the lanes' clock pins, the top's
# registers and the spare flops get roots of their own before the tree (clock_roots.tcl, which also names the nets
# to build); after it the lanes are balanced among themselves, and the registers' root and reg_clk are brought to the
# lanes' registers by delay chains; relay stage 0's check-bit registers are then clocked 0.6 ns after the input
# stage's sample registers, for the residue encoders between them (balance_clocks.tcl)
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/hde_top/pre_cts.tcl
export CLOCK_BALANCE_TCL = $(PROJECT_ROOT)/flow/hde_top/balance_clocks.tcl

# The repair stage on the routed top (flow/lib/eco.tcl) reads the flow's constraints afresh, so that the port budgets
# count from the routed mean clock arrival, and first brings the map input stage's registers within 0.2 ns of that
# mean by delay cells in front of the relay tree's root (eco_relay_clock.tcl)
export ECO_SDC = constraints/hde_top/flow.sdc
export ECO_CLOCK_TCL = $(PROJECT_ROOT)/flow/hde_top/eco_relay_clock.tcl

# Global routing resources, with less reserve in the horizontal channel
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/hde_top/fastroute.tcl

# Metal fill taken out of the keep-out after the flow fills (keepout_fill.tcl)
export POST_DENSITY_FILL_TCL = $(PROJECT_ROOT)/flow/hde_top/keepout_fill.tcl
