# KLAIPEDA-HDE build

# Thread count of every flow step; the runs in runs/ used 8, and a step repeats exactly only at the same count
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PROJECT_ROOT := $(CURDIR)
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME)
LANE = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/hde_lane/config.mk
TOP = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/hde_top/config.mk

# Lane partition
.PHONY: synth-lane place-lane abstract-lane
synth-lane:
	$(LANE) synth
	$(LANE) check-constraints CHECK_STAGE=1_synth

place-lane: synth-lane
	$(LANE) place
	$(LANE) check-constraints CHECK_STAGE=3_place
	$(LANE) report-timing CHECK_STAGE=3_place
	$(LANE) image

abstract-lane: place-lane
	$(LANE) abstract

# Top level, placed against the placed lane's views
.PHONY: synth-top place-top
synth-top: abstract-lane
	$(TOP) synth
	$(TOP) check-constraints CHECK_STAGE=1_synth

place-top: synth-top
	$(TOP) place
	$(MAKE) check-placement-top
	$(TOP) check-constraints CHECK_STAGE=3_place
	$(TOP) report-timing CHECK_STAGE=3_place
	$(MAKE) report-relay-top
	$(TOP) image

# Setup and hold of each hop of the map input path at both corners, and the map pins' budgets, on the placed top
# (flow/hde_top/relay_timing.tcl)
RELAY_STAGE ?= 3_place
.PHONY: report-relay-top
report-relay-top:
	$(TOP) run-tcl RUN_TCL=$(PROJECT_ROOT)/flow/hde_top/relay_timing.tcl CHECK_STAGE=$(RELAY_STAGE) \
	  > build/hde_top/relay_timing_$(RELAY_STAGE).log 2>&1 || { tail -20 build/hde_top/relay_timing_$(RELAY_STAGE).log; exit 1; }
	grep -E "^(Map relay|Relay hop|Relay path|Relay setup)" build/hde_top/relay_timing_$(RELAY_STAGE).log

# Full flow to GDS at both levels, outside CI: the lane to GDS, with a repair stage on the routed database
# (flow/lib/eco.tcl) and a fix stage after it that routes only the nets it changes (flow/lib/eco_fix.tcl), and its views from the final database, one corner a session, then the top on those views, with
# the same repair stage, then the fill of both levels. The repair stage's setup margin covers what sign-off's
# extraction read beyond the flow's on the second pass: 0.27 ns on the lane's residue check, 0.64 ns on the top's
# scheduler paths. The top's final stages run as do- targets, since the flow would otherwise synthesize the top again
# whenever the lane's views are newer than its netlist. The lane's repair stage reads the slow and fast corners'
# capacitance as sign-off does (times 1.12 and 0.88) and strengthens every driver over 0.4 ns of slew on its worst
# setup paths: on 6e9e43f's lane it had met its margin on unscaled wires, and the fix stage then read the residue
# check at -0.351 ns, behind a capture register of one drive at 1.42 ns of slew on 225 fF. The lane's fix stage holds
# setup at 0: with both, the repair stage came out at -0.057 ns on the same path, after routing the level again. The top's hold margin is
# 0.15 ns: the fifth pass's first build met 0.08 ns in flow mode, and the routing after it left -0.018 ns. The top repairs antennas on its global routes
# with a 30% margin, as the lane does. The top's fix stage times the func mode and holds setup at 0 there: its flow
# mode's worst path is a scan_en path that no sign-off mode times, and the sixth pass's first top kept two func paths
# short (-0.552 ns). Its hold floor is 0 too: by default the stage takes its input's worst hold as the floor, and a
# release 1.1 top whose clock net had been routed round both channels came to it at -1.290 ns. The top's detailed
# routing repairs no antennas itself (SKIP_ANTENNA_REPAIR_POST_DRT): on 82ac798's top the first of those rounds ran
# over 50 minutes on one router thread, 82 violations left, without ending. The top's repair stage routes only the
# nets that it changes (ECO_ROUTE=changed), and then gives each gate pin over an antenna ratio a diode, in up to two
# rounds: routing every net again had sent nets that the repair never touched round both channels. The lane's flow
# writes the gate area behind each of its input pins beside its views (pin-antenna), and the top's repair and fix
# stages give it to the lane's master, so that their antenna checks see the gates inside the lanes. The lane's fix
# stage gives each SRAM input pin whose net climbs above Metal3 without a diode a diode of its own
# (ECO_FIX_MACRO_LAYER): the strict antenna deck counts the driver's diffusion only from the layer that joins it, and
# found an SRAM address latch at 246.7 behind 174 um of Metal3 whose net reached its driver through Metal5 only.
.PHONY: lane top signoff
lane: synth-lane
	$(LANE) route
	$(LANE) eco ECO_PASSES=2 SETUP_SLACK_MARGIN=0.3 HOLD_SLACK_MARGIN=0.08 ECO_ANTENNA_MARGIN=30 \
	  ECO_SLOW_CAP=1.12 ECO_FAST_CAP=0.88 ECO_PATH_SLEW=0.4
	$(LANE) eco-fix ECO_FIX_SETUP_FLOOR=0 ECO_FIX_MACRO_LAYER=Metal3
	$(LANE) finish
	$(LANE) check-floorplan
	$(LANE) abstract ABSTRACT_STAGE=6_final
	$(LANE) pin-antenna ABSTRACT_STAGE=6_final

top: lane
	$(TOP) synth
	$(TOP) check-constraints CHECK_STAGE=1_synth
	$(TOP) cts
	$(MAKE) check-placement-top
	$(MAKE) grt-top
	$(TOP) route SKIP_ANTENNA_REPAIR_POST_DRT=1
	$(TOP) eco ECO_PASSES=1 SETUP_SLACK_MARGIN=0.6 HOLD_SLACK_MARGIN=0.15 ECO_ANTENNA_MARGIN=30 \
	  ECO_FREE_PORTS="test_mode 0" ECO_PATH_SLEW=0.4 ECO_ROUTE=changed ECO_ANTENNA_ROUNDS=2
	$(TOP) eco-fix ECO_FIX_SDC="constraints/hde_top/func.sdc constraints/hde_top/clocks.sdc constraints/hde_top/ports.sdc \
	  constraints/hde_top/fix_margins.sdc" \
	  ECO_FIX_SETUP_FLOOR=0 ECO_FIX_HOLD_FLOOR=0
	$(TOP) do-finish
	$(TOP) do-gds
	$(TOP) check-floorplan
	$(MAKE) fill-lane
	$(MAKE) fill-top

# The top's global routing with congestion allowed (flow/hde_top/global_route.tcl)
# No cell of the top's global placement in the keep-out, and the largest legalization moves
.PHONY: check-placement-top
check-placement-top:
	PLACE_RESULTS=build/hde_top/results/ihp-sg13g2/hde_top/base openroad -no_splash -exit scripts/placement_report.tcl \
	  > build/hde_top/placement.log 2>&1 || { tail -20 build/hde_top/placement.log; exit 1; }
	grep -A1 "^Largest legalization" build/hde_top/placement.log
	tail -1 build/hde_top/placement.log

.PHONY: grt-top
grt-top:
	$(TOP) run-tcl RUN_TCL=$(PROJECT_ROOT)/flow/hde_top/global_route.tcl > build/hde_top/grt.log 2>&1 || \
	  { tail -20 build/hde_top/grt.log; exit 1; }
	grep -A9 "Final congestion report" build/hde_top/grt.log | tail -2
	grep -A2 "^Global routing:" build/hde_top/grt.log

# Front-end and metal fill on the flow's GDS. The lane's routing layers are filled only inside its abstract's
# obstructions, since the top routes over the rest of the lane's outline, and its TopMetal2 fill lies under the top's
# TopMetal2 straps at all four lanes, so it runs after the top's GDS. The top keeps Metal1 to Metal5 out of the
# keep-out and takes the filled lane.
LANE_RESULTS = build/hde_lane/results/ihp-sg13g2/hde_lane/base
TOP_RESULTS = build/hde_top/results/ihp-sg13g2/hde_top/base
.PHONY: fill-lane fill-top
fill-lane:
	mkdir -p build/hde_lane/fill
	klayout -b -r scripts/fill_gds.py -rd input=$(LANE_RESULTS)/6_final.gds -rd output=build/hde_lane/fill/hde_lane_filled.gds \
	  -rd topcell=hde_lane -rd metals=Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2 \
	  -rd abstract=build/hde_lane/abstract/hde_lane.lef -rd under=$(TOP_RESULTS)/6_final.gds \
	  -rd report=build/hde_lane/fill/fill.json > build/hde_lane/fill/fill.log 2>&1 || { tail -20 build/hde_lane/fill/fill.log; exit 1; }
	tail -3 build/hde_lane/fill/fill.log

fill-top:
	mkdir -p build/hde_top/fill
	CHECK_DB=$(TOP_RESULTS)/6_final.odb openroad -no_splash -exit scripts/keepout_box.tcl > build/hde_top/fill/keepout.log 2>&1 || \
	  { cat build/hde_top/fill/keepout.log; exit 1; }
	klayout -b -r scripts/fill_gds.py -rd input=$(TOP_RESULTS)/6_final.gds -rd output=build/hde_top/fill/hde_top_filled.gds \
	  -rd topcell=hde_top -rd blocks=build/hde_lane/fill/hde_lane_filled.gds \
	  -rd keepout=`sed -n 's/^KEEPOUT //p' build/hde_top/fill/keepout.log` \
	  -rd report=build/hde_top/fill/fill.json > build/hde_top/fill/fill.log 2>&1 || { tail -20 build/hde_top/fill/fill.log; exit 1; }
	tail -3 build/hde_top/fill/fill.log

# Metal-only ECO on the frozen top: the sticky result-overflow bit
# eco-src applies the ECO's patches (eco/) to a copy of the RTL and the bench, which the ECO's design file reads;
# eco-synth synthesizes the patched RTL for the equivalence check; eco-top reconnects the spare cells on the frozen
# top's final database (flow/hde_top/eco_overflow.tcl), routes the touched nets, and runs the flow's final report and
# GDS merge in the flow variant eco; fill-eco fills its GDS as fill-top fills the frozen one. ECO_CLEAR_DELAY puts
# a spare buffer on the clear path for hold (0 or 1).
ECO_SRC = build/hde_top_eco/src
ECO_RESULTS = build/hde_top/results/ihp-sg13g2/hde_top/eco
ECO_CLEAR_DELAY ?= 1
.PHONY: eco eco-src eco-synth eco-top fill-eco
eco: eco-synth eco-top fill-eco

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 -s --no-backup-if-mismatch < $(PROJECT_ROOT)/eco/overflow_rtl.patch && \
	  patch -p1 -s --no-backup-if-mismatch < $(PROJECT_ROOT)/eco/overflow_bench.patch

eco-synth: eco-src
	$(TOP) FLOW_VARIANT=eco_synth HDE_RTL=$(PROJECT_ROOT)/$(ECO_SRC)/rtl synth

eco-top:
	rm -rf $(ECO_RESULTS) build/hde_top/logs/ihp-sg13g2/hde_top/eco build/hde_top/reports/ihp-sg13g2/hde_top/eco \
	  build/hde_top/objects/ihp-sg13g2/hde_top/eco
	mkdir -p $(ECO_RESULTS)
	$(TOP) FLOW_VARIANT=eco ECO_CLEAR_DELAY=$(ECO_CLEAR_DELAY) run-tcl \
	  RUN_TCL=$(PROJECT_ROOT)/flow/hde_top/eco_overflow.tcl > build/hde_top/eco.log 2>&1 || \
	  { tail -20 build/hde_top/eco.log; exit 1; }
	grep "^ECO: " build/hde_top/eco.log | grep -v " from .* to " | tail -12
	$(TOP) FLOW_VARIANT=eco run-tcl RUN_TCL=$(PROJECT_ROOT)/flow/hde_top/eco_overflow_timing.tcl \
	  > build/hde_top/eco_timing.log 2>&1 || { tail -20 build/hde_top/eco_timing.log; exit 1; }
	grep -E "^ECO timing|^worst slack|slack \((MET|VIOLATED)\)" build/hde_top/eco_timing.log | head -30
	$(TOP) FLOW_VARIANT=eco do-6_report
	$(TOP) FLOW_VARIANT=eco do-gds

fill-eco:
	mkdir -p build/hde_top/fill_eco
	CHECK_DB=$(ECO_RESULTS)/6_final.odb openroad -no_splash -exit scripts/keepout_box.tcl > build/hde_top/fill_eco/keepout.log 2>&1 || \
	  { cat build/hde_top/fill_eco/keepout.log; exit 1; }
	klayout -b -r scripts/fill_gds.py -rd input=$(ECO_RESULTS)/6_final.gds -rd output=build/hde_top/fill_eco/hde_top_filled.gds \
	  -rd topcell=hde_top -rd blocks=build/hde_lane/fill/hde_lane_filled.gds \
	  -rd keepout=`sed -n 's/^KEEPOUT //p' build/hde_top/fill_eco/keepout.log` \
	  -rd report=build/hde_top/fill_eco/fill.json > build/hde_top/fill_eco/fill.log 2>&1 || { tail -20 build/hde_top/fill_eco/fill.log; exit 1; }
	tail -3 build/hde_top/fill_eco/fill.log

# Refuse the release bars with the record before the build starts, as scripts/signoff.sh does
.PHONY: signoff-options
signoff-options:
	@if [ "$(SIGNOFF_RELEASE)" = 1 ] && [ "$(SIGNOFF_RECORD)" = 1 ]; then \
	  echo "FAIL: SIGNOFF_RELEASE=1 and SIGNOFF_RECORD=1 together; record the figures in a run without the release bars"; \
	  exit 1; fi

# Sign-off of both levels and of the ECO, and the project's own checks of what the command does not measure, then
# the hand-off views. The own checks on databases and netlists run beside the sign-off runs, and those on whole GDS
# files and flat timing after them. With SIGNOFF_RELEASE=1 the sign-off command runs with --release
# (scripts/signoff.sh), so that one run gives both the sign-off and the release verdict; SIGNOFF_RECORD=1 records the
# runs' figures in runs/signoff.csv, in a run without SIGNOFF_RELEASE.
signoff: signoff-options top
	status=0; $(MAKE) eco || status=1; bash scripts/signoff.sh || status=1; $(MAKE) views || status=1; exit $$status

# Hand-off views of both levels and of the metal-only ECO (scripts/views.sh)
VIEWS_DIR ?= build/views
.PHONY: views
views:
	NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) bash scripts/views.sh

# Landing checks, the test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Floorplan and scan targets on both placed levels, and once on a bad floorplan of each level, which must fail
.PHONY: check-floorplan
check-floorplan:
	$(LANE) check-floorplan
	$(TOP) check-floorplan
	@echo "Checking that a bad lane floorplan fails"
	@if $(LANE) check-floorplan CHECK_CASE=$(PROJECT_ROOT)/tests/cases/floorplan_bad.tcl \
	    > build/check_floorplan_bad.log 2>&1; then \
	  echo "FAIL: the bad floorplan passed"; exit 1; fi
	@grep "FAIL:" build/check_floorplan_bad.log
	@test `grep -c "FAIL:" build/check_floorplan_bad.log` -ge 4 || { echo "FAIL: fewer failures than planted"; exit 1; }
	@echo "The bad floorplan failed as planted"
	@echo "Checking that a bad top floorplan fails"
	@if $(TOP) check-floorplan CHECK_CASE=$(PROJECT_ROOT)/tests/cases/floorplan_top_bad.tcl \
	    > build/check_floorplan_top_bad.log 2>&1; then \
	  echo "FAIL: the bad top floorplan passed"; exit 1; fi
	@grep "FAIL:" build/check_floorplan_top_bad.log
	@grep -q "FAIL: \([0-9][0-9]*\) of \1 map pins off the west edge" build/check_floorplan_top_bad.log || \
	  { echo "FAIL: the map pins on the south edge were not found"; exit 1; }
	@grep -q "FAIL: u_map_relay2: [1-9][0-9]* of [0-9]* cells outside" build/check_floorplan_top_bad.log || \
	  { echo "FAIL: relay2 out of its region was not found"; exit 1; }
	@grep -q "FAIL: u_map_relay2 to u_map_relay3 " build/check_floorplan_top_bad.log || \
	  { echo "FAIL: the long hop from relay2 was not found"; exit 1; }
	@echo "The bad top floorplan failed as planted"

.PHONY: clean-lane clean-top
clean-lane:
	rm -rf build/hde_lane build/hde_lane_placed.png

clean-top:
	rm -rf build/hde_top build/hde_top_placed.png
