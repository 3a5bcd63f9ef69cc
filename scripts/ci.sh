#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
CORES=${CI_CORES:-15}
OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# record one step's verdict
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
    tail -n 30 "$OUT/$name.log"
  fi
}

# expect a command to fail and print a phrase
must_fail() {
  local phrase=$1
  shift
  if "$@" >/tmp/hde_must_fail.log 2>&1; then
    echo "the check passed on a bad input"
    return 1
  fi
  grep -q "$phrase" /tmp/hde_must_fail.log || { echo "the check failed without saying '$phrase'"; cat /tmp/hde_must_fail.log; return 1; }
  echo "the check failed as it should: $(grep -m1 "$phrase" /tmp/hde_must_fail.log)"
}

# signoff's verdict must be PARTIAL or PASS
signoff_partial() {
  signoff run "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

# check the tools
step tools bash scripts/check_tools.sh

# start both levels' flow through global placement in the background
echo "=== flow: lane and top synthesis to global placement in the background"
( make place-top NUM_CORES=8 >"$OUT/flow_lane.log" 2>&1; echo $? >"$OUT/flow_lane.rc" ) &
flow_pid=$!

# judge the locked limits, the design files, the bench, coverage and the mutants; the lane's runs take longest, on
# their own cores in the background
step lock signoff lock
echo "=== lane_function: the lane's bench, coverage and mutants in the background"
( signoff_partial signoff/hde_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_lane \
    >"$OUT/lane_function.log" 2>&1; echo $? >"$OUT/lane_function.rc" ) &
lane_pid=$!
step top_function signoff_partial signoff/hde_top.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci_top

# the ECO's patched copy of the RTL and the bench, its design files and its bench
step eco_src make eco-src
step eco_function signoff_partial signoff/hde_top_eco.toml --only lock,design,bench -j 6 --out build/signoff/ci_eco

# collect a background step's verdict
collect() {
  local name=$1 pid=$2
  wait "$pid"
  local rc
  rc=$(cat "$OUT/$name.rc" 2>/dev/null || echo 1)
  if [ "$rc" = 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL, last lines of $OUT/$name.log:"
    tail -n 40 "$OUT/$name.log"
  fi
}

# wait for the lane's placement and the lane's function runs
collect flow_lane $flow_pid
collect lane_function $lane_pid
grep -E "^(PASS|FAIL|SIGNOFF)" "$OUT/lane_function.log"

# judge the placed lane and the synthesized top
LANE_RESULTS=build/hde_lane/results/ihp-sg13g2/hde_lane/base
TOP_RESULTS=build/hde_top/results/ihp-sg13g2/hde_top/base
step lane_early signoff_partial signoff/hde_lane.toml --early $LANE_RESULTS/3_place.odb -j 6 --out build/signoff/ci_lane_early
step top_early signoff_partial signoff/hde_top.toml --early $TOP_RESULTS/1_2_yosys.v -j 6 --out build/signoff/ci_top_early

# hold both placed levels to the floorplan and scan targets
step floorplan make check-floorplan

# no cell of the top's global placement in the keep-out, on the placed top and on a cell moved into it
step keepout_place make check-placement-top
step keepout_place_bad must_fail "cells overlap the keep-out after global placement" \
  env PLACE_RESULTS=$TOP_RESULTS CHECK_CASE=tests/cases/keepout_cell_gp.tcl openroad -no_splash -exit scripts/placement_report.tcl

# the scan_in exception's proof on both placed levels, and on its bad inputs
scan_in() { env CHECK_DB=$1 CHECK_CASE=${2:-} openroad -no_splash -exit scripts/check_scan_in.tcl; }
step scan_in_lane scan_in $LANE_RESULTS/3_place.odb
step scan_in_top scan_in $TOP_RESULTS/3_place.odb
step scan_in_lane_bad must_fail "not a scan flop's SCD" scan_in $LANE_RESULTS/3_place.odb tests/cases/scan_in_to_logic.tcl
step scan_in_top_bad must_fail "not scan_en" scan_in $TOP_RESULTS/3_place.odb tests/cases/scan_en_lane_cut.tcl

# the top grid's feed check on the floorplan, and on a channel without VSS vias
feeds() { env CHECK_DB=$TOP_RESULTS/2_4_floorplan_pdn.odb PROJECT_ROOT=$PWD openroad -no_splash -exit "$1"; }
printf 'read_db $::env(CHECK_DB)\nsource $::env(PROJECT_ROOT)/flow/hde_top/check_feeds.tcl\n' > build/ci/feeds.tcl
step grid_feeds feeds build/ci/feeds.tcl
step grid_feeds_bad must_fail "TopMetal1 pieces have no via to a TopMetal2 strap" feeds tests/cases/grid_channel_unfed.tcl

# find the ECO hooks in the synthesized and the placed top
step eco_hooks python3 scripts/check_eco_hooks.py $TOP_RESULTS/1_2_yosys.v
placed_hooks() {
  printf 'read_db %s\nwrite_verilog %s\n' "$TOP_RESULTS/3_place.odb" build/ci/top_placed.v > build/ci/top_placed.tcl
  openroad -no_splash -exit build/ci/top_placed.tcl && python3 scripts/check_eco_hooks.py build/ci/top_placed.v
}
step eco_hooks_placed placed_hooks
step eco_hooks_bad must_fail "ECO hooks missing" python3 scripts/check_eco_hooks.py tests/cases/eco_hooks_missing.v

# the pin grid check, which stands in for the kit's pin grid rules at the top, on its two cases: a pin of the design
# off the grid must fail it, the same pin inside a cell named as the kit's SRAMs must not
pin_case() { python3 tests/cases/pin_offgrid.py "build/ci/pin_$1.gds" ${2:-} && python3 scripts/pin_grid.py "build/ci/pin_$1.gds" pin_case; }
step pin_grid_bad must_fail "FAIL: 1 Metal1 pin shapes of the design lie off the grid" pin_case bad
step pin_grid_kit pin_case kit kit

# the base-layer XOR of the metal-only ECO on its small cases: a metal change passes, a moved Activ shape fails
step base_xor env BASE_XOR_WORK=$PWD/build/ci/base_xor bash scripts/test_base_xor.sh

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
