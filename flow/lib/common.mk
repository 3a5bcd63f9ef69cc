# Flow settings for both levels

export PLATFORM = ihp-sg13g2
export SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Build folder
export WORK_HOME = $(PROJECT_ROOT)/build/$(DESIGN_NAME)

# Synthesis, mapped for delay against the slow corner
# ABC_AREA selects the script that maps for delay on this kit; the other one gave slower logic.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8696
export LIB_FILES = $(SLOW_LIB_FILES)
export REMOVE_ABC_BUFFERS = 1

# Corners for repair and reports
export CORNERS = slow fast

# Routing grid on the cells' pitch
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/lib/fastroute.tcl

# Scan flops replace plain ones before the grid is built
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lib/scan_replace.tcl

# Spare groups on a 180 um grid, so that no row position is more than 127 um from one, and fixed decap
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/lib/spares_decap.tcl
export SPARE_PITCH = 180
export DECAP_CELL ?= sg13g2_decap_8
export DECAP_EVERY_ROW ?= 0

# Scan chains stitched by location once the cells have places
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/lib/scan_stitch.tcl
export SCAN_CHAIN_REPORT = $(RESULTS_DIR)/scan_chains.txt

# Stage guards
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/check_macros.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/lib/check_grid.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/check_place.tcl

# Clock tree: the kit's fanout limit of 8 binds the leaves, and repair follows the tree in its own hook
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/lib/clock.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.03

# Routing: antenna repair after global routing, fill cells without decap, metal fill
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# The wider filler cells carry more Activ (37% against 29.5%): with only the two narrow ones the lane's Activ density
# read 32.8% against the kit's 35%, since filler cells cover about 41% of the lane and leave no room for Activ fill
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL = 1

# Placement, with setup repair before legalization
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/lib/repair_setup.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Constraint guard, one session for each mode
.PHONY: check-constraints
check-constraints:
	for mode in $(MODES); do \
	  CHECK_MODE=$$mode $(OPENROAD_CMD) -no_splash $(PROJECT_ROOT)/flow/lib/check_constraints.tcl \
	    > $(LOG_DIR)/check_constraints_$(CHECK_STAGE)_$$mode.log 2>&1 || \
	    { tail -20 $(LOG_DIR)/check_constraints_$(CHECK_STAGE)_$$mode.log; exit 1; }; \
	  tail -1 $(LOG_DIR)/check_constraints_$(CHECK_STAGE)_$$mode.log; \
	done

# Placed timing report, one session for each mode
.PHONY: report-timing
report-timing:
	for mode in $(MODES); do \
	  CHECK_MODE=$$mode $(OPENROAD_CMD) -no_splash $(PROJECT_ROOT)/flow/lib/report_timing.tcl \
	    > $(LOG_DIR)/report_timing_$(CHECK_STAGE)_$$mode.log 2>&1 || \
	    { tail -20 $(LOG_DIR)/report_timing_$(CHECK_STAGE)_$$mode.log; exit 1; }; \
	  grep -h "^Timing of mode" $(LOG_DIR)/report_timing_$(CHECK_STAGE)_$$mode.log; \
	done

# Block views, one session for each corner
export ABSTRACT_DIR = $(WORK_HOME)/abstract
.PHONY: abstract
abstract:
	mkdir -p $(ABSTRACT_DIR)
	for corner in slow fast typ; do \
	  ABSTRACT_CORNER=$$corner $(OPENROAD_CMD) -no_splash $(PROJECT_ROOT)/flow/lib/abstract.tcl \
	    > $(LOG_DIR)/abstract_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/abstract_$$corner.log; exit 1; }; \
	  tail -1 $(LOG_DIR)/abstract_$$corner.log; \
	done

# Gate and diode areas behind the block's input pins, for the antenna checks of the level above
# (flow/lib/pin_antenna.tcl)
.PHONY: pin-antenna
pin-antenna:
	mkdir -p $(ABSTRACT_DIR)
	$(OPENROAD_CMD) -no_splash $(PROJECT_ROOT)/flow/lib/pin_antenna.tcl > $(LOG_DIR)/pin_antenna.log 2>&1 || \
	  { tail -20 $(LOG_DIR)/pin_antenna.log; exit 1; }
	tail -1 $(LOG_DIR)/pin_antenna.log

# Floorplan and scan targets on the placed database, with an optional test case
.PHONY: check-floorplan
check-floorplan:
	CHECK_DB=$(RESULTS_DIR)/3_place.odb CHECK_CASE=$(CHECK_CASE) \
	  $(OPENROAD_CMD) -no_splash $(PROJECT_ROOT)/flow/lib/check_floorplan.tcl

# Picture of the placed level
.PHONY: image
image:
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(RESULTS_DIR)/3_place.odb IMAGE_FILE=$(PROJECT_ROOT)/build/$(DESIGN_NAME)_placed.png \
	  $(OPENROAD_CMD) -no_splash $(PROJECT_ROOT)/flow/lib/save_image.tcl > $(LOG_DIR)/image.log 2>&1 || \
	  { tail -5 $(LOG_DIR)/image.log; exit 1; }
	tail -1 $(LOG_DIR)/image.log

# Run a Tcl script in the flow's setting, for reports
.PHONY: run-tcl
run-tcl:
	$(OPENROAD_CMD) -no_splash $(RUN_TCL)

# Repair on the routed database (flow/lib/eco.tcl), between route and finish
.PHONY: eco
# The stage keeps the routed database that it reads as 5_route_pre_eco.odb, and the checksum of the database that it
# writes in 5_route.eco: a 5_route.odb with another checksum comes from a new detailed routing and is kept instead.
# It runs a copy of its script, since OpenROAD reads a script as it goes and an edit during a run breaks it.
eco:
	if [ ! -f $(RESULTS_DIR)/5_route_pre_eco.odb ] || [ ! -f $(RESULTS_DIR)/5_route.eco ] || \
	   [ "`md5sum < $(RESULTS_DIR)/5_route.odb`" != "`cat $(RESULTS_DIR)/5_route.eco`" ]; then \
	  cp $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route_pre_eco.odb; fi
	cp $(PROJECT_ROOT)/flow/lib/eco.tcl $(OBJECTS_DIR)/eco.tcl
	$(OPENROAD_CMD) -no_splash $(OBJECTS_DIR)/eco.tcl > $(LOG_DIR)/5_4_eco.log 2>&1 || \
	  { tail -30 $(LOG_DIR)/5_4_eco.log; exit 1; }
	md5sum < $(RESULTS_DIR)/5_route.odb > $(RESULTS_DIR)/5_route.eco
	grep -A2 "^ECO, after repair" $(LOG_DIR)/5_4_eco.log

# Antenna and load fixes on the repaired database (flow/lib/eco_fix.tcl), between eco and finish
.PHONY: eco-fix
# The stage keeps the database that it reads as 5_route_pre_fix.odb and the checksum of the one that it writes in
# 5_route.fix, so that a second run starts again from the eco stage's output. It writes that checksum in 5_route.eco
# too: the eco stage would otherwise take the fixed database for a new detailed routing and repair it again.
eco-fix:
	test -f $(RESULTS_DIR)/5_route.odb
	if [ ! -f $(RESULTS_DIR)/5_route_pre_fix.odb ] || [ ! -f $(RESULTS_DIR)/5_route.fix ] || \
	   [ "`md5sum < $(RESULTS_DIR)/5_route.odb`" != "`cat $(RESULTS_DIR)/5_route.fix`" ]; then \
	  cp $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route_pre_fix.odb; fi
	cp $(PROJECT_ROOT)/flow/lib/eco_fix.tcl $(OBJECTS_DIR)/eco_fix.tcl
	$(OPENROAD_CMD) -no_splash $(OBJECTS_DIR)/eco_fix.tcl > $(LOG_DIR)/5_5_eco_fix.log 2>&1 || \
	  { tail -30 $(LOG_DIR)/5_5_eco_fix.log; exit 1; }
	md5sum < $(RESULTS_DIR)/5_route.odb > $(RESULTS_DIR)/5_route.fix
	cp $(RESULTS_DIR)/5_route.fix $(RESULTS_DIR)/5_route.eco
	grep -A12 "^ECO fix summary" $(LOG_DIR)/5_5_eco_fix.log
