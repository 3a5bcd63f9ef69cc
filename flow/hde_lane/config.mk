# Lane partition setup

export DESIGN_NAME = hde_lane
include $(PROJECT_ROOT)/flow/lib/common.mk

# Sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/hde_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/hde_lane/flow.sdc

# Constraints by mode, as sign-off reads them
export MODES = flow func shift mbist
export SDC_flow = $(SDC_FILE)
export SDC_func = constraints/hde_lane/func.sdc constraints/hde_lane/clocks.sdc constraints/hde_lane/ports.sdc
export SDC_shift = constraints/hde_lane/shift.sdc constraints/hde_lane/clocks.sdc constraints/hde_lane/ports.sdc
export SDC_mbist = constraints/hde_lane/mbist.sdc constraints/hde_lane/clocks.sdc constraints/hde_lane/ports.sdc

# Map band SRAMs
export ADDITIONAL_LEFS = $(SRAM_HOME)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_LIBS = $(SRAM_HOME)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_HOME)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_HOME)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_HOME)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_HOME)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# Outline, 1.5:1 at 52% once the tree and repair cells are in
# The placed lane, after scan and placement repair, holds 465,300 um2 of cells and 600,400 um2 of SRAM. The clock
# tree, repair and hold cells add 15 to 20% (546,700 um2 at 17.5%). (600,400 + 546,700) / 0.52 = 2,206,000 um2, so
# the core is 3,788 sites by 321 rows, 1,818.24 by 1,213.38 um, and the die keeps 1.5:1.
export DIE_AREA = 0 0 1854.72 1236.06
export CORE_AREA = 18.24 11.34 1836.48 1224.72

# Scan chains of this level, by scan port index
export SCAN_CHAIN_PORTS = 0 1

# Floorplan, pins and grid
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/hde_lane/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/hde_lane/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/hde_lane/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.55

# Repair with a fifth of margin on slew and capacitance: the routed lane's wires at the SRAM pins came out longer
# than the global routing estimate, and broke the macros' pin limits by up to 0.45 ns
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Decap in every row: with decap in every other row, four half-row squares at the SRAMs' edges held none
export DECAP_CELL = sg13g2_decap_4
export DECAP_EVERY_ROW = 1

# Views for the top, from the placed lane
export ABSTRACT_STAGE = 3_place
export ABSTRACT_SDC = $(PROJECT_ROOT)/constraints/hde_lane/clocks.sdc

# Each SRAM's own cells fenced into its pin channel after global placement, and the scan chains stitched after that
# (channels.tcl sources the stitch), so that the chains follow the fenced cells
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/hde_lane/channels.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/hde_lane/channels_adopt.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/hde_lane/channels_release.tcl
export ENABLE_DPO = 0
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/hde_lane/channel_blockages.tcl

# Metal fill without TopMetal2, which the top's grid uses over the lanes
export PRE_DENSITY_FILL_TCL = $(PROJECT_ROOT)/flow/hde_lane/fill_rules.tcl
