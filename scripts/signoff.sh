#!/usr/bin/env bash
# Sign-off of both levels, then the project's own checks of what the command does not measure
#
# Run by 'make signoff' after both levels are built to filled GDS. Each step's log is in build/own_checks/. The
# sign-off command's verdict is its own (build/signoff/NAME/report.json); a step counts as passed here only when its
# command exits 0, and 'signoff run' exits 0 only for PASS, OPEN (every failure pending) or PARTIAL.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# Refuse SIGNOFF_RELEASE=1 with SIGNOFF_RECORD=1 before any run, since the command compares a release with the record
# and writes the record only in a run of its own
if [ "${SIGNOFF_RELEASE:-0}" = 1 ] && [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  echo "FAIL: SIGNOFF_RELEASE=1 and SIGNOFF_RECORD=1 together; record the figures in a run without the release bars"
  exit 1
fi

OUT=build/own_checks
rm -rf "$OUT"
mkdir -p "$OUT"
LANE_RESULTS=build/hde_lane/results/ihp-sg13g2/hde_lane/base
TOP_RESULTS=build/hde_top/results/ihp-sg13g2/hde_top/base
JOBS=${SIGNOFF_JOBS:-6}
# SIGNOFF_RELEASE=1 runs the sign-off command with --release on all three: every check and the release bars, with
# nothing open, so that one 'make signoff' also gives the release verdict. SIGNOFF_RECORD=1 adds --record, which
# writes each run's main figures into runs/signoff.csv for the record check of later runs.
RELEASE=()
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  RELEASE+=(--release)
fi
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  RELEASE+=(--record)
fi
results=()
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$OUT/$name.log" 2>&1; then
    results+=("pass  $name ($((SECONDS - start)) s)")
  else
    results+=("FAIL  $name ($((SECONDS - start)) s)")
    failed=$((failed + 1))
  fi
  tail -n 4 "$OUT/$name.log"
}

# The sign-off command, every check, at both levels and on the ECO, each run on JOBS threads, in the background beside
# the own checks on databases and netlists below; the own checks that read whole GDS files and flat timing follow the
# sign-off runs. OWN_ONLY=1 runs only the own checks, after sign-off runs made by hand (flat timing then reads their
# parasitics through FLAT_SIGNOFF_LANE and FLAT_SIGNOFF_TOP).
signoff_runs() {
  local start=$SECONDS
  if signoff run signoff/hde_lane.toml "${RELEASE[@]}" -j "$JOBS" --out build/signoff/hde_lane >"$OUT/signoff_lane.log" 2>&1; then
    echo "pass  signoff_lane ($((SECONDS - start)) s)" >>"$OUT/signoff_results.txt"
  else
    echo "FAIL  signoff_lane ($((SECONDS - start)) s)" >>"$OUT/signoff_results.txt"
  fi
  # The top and the ECO read the lane's verdict (levels), and run side by side after it
  start=$SECONDS
  signoff run signoff/hde_top.toml "${RELEASE[@]}" -j "$JOBS" --out build/signoff/hde_top >"$OUT/signoff_top.log" 2>&1 &
  local top_pid=$!
  signoff run signoff/hde_top_eco.toml "${RELEASE[@]}" -j "$JOBS" --out build/signoff/hde_top_eco >"$OUT/signoff_eco.log" 2>&1 &
  local eco_pid=$!
  for pair in "signoff_top $top_pid" "signoff_eco $eco_pid"; do
    set -- $pair
    if wait "$2"; then
      echo "pass  $1 ($((SECONDS - start)) s)" >>"$OUT/signoff_results.txt"
    else
      echo "FAIL  $1 ($((SECONDS - start)) s)" >>"$OUT/signoff_results.txt"
    fi
  done
}
if [ "${OWN_ONLY:-0}" != 1 ]; then
  echo "=== sign-off of the lane, then the top and the ECO side by side, in the background"
  : >"$OUT/signoff_results.txt"
  signoff_runs &
  signoff_pid=$!
fi

# Floorplan, utilization, keep-out, channels, pins, macros, decap and spares on the final databases
step layout_lane env CHECK_DB=$LANE_RESULTS/6_final.odb openroad -no_splash -exit scripts/check_layout.tcl
step layout_top env CHECK_DB=$TOP_RESULTS/6_final.odb openroad -no_splash -exit scripts/check_layout.tcl
step layout_bad_inputs bash scripts/test_layout_checks.sh

# Scan shift through every chain and the four-state reset simulation, on the final netlists
step scan_shift_lane python3 scripts/scan_shift.py lane
step scan_shift_top python3 scripts/scan_shift.py top
step scan_shift_bad_inputs python3 scripts/scan_shift.py test
step four_state_top python3 scripts/four_state.py top
step four_state_bad_inputs python3 scripts/four_state.py test

# The proof of the top's scan_in exception in func and mbist, on both final databases and its bad inputs
scan_in() { env CHECK_DB=$1 CHECK_CASE=${2:-} openroad -no_splash -exit scripts/check_scan_in.tcl; }
must_fail() {
  local phrase=$1
  shift
  if "$@" >"$OUT/must_fail.log" 2>&1; then
    echo "the check passed on a bad input"
    return 1
  fi
  grep "$phrase" "$OUT/must_fail.log" || { echo "the check failed without saying '$phrase'"; return 1; }
}
step scan_in_lane scan_in $LANE_RESULTS/6_final.odb
step scan_in_top scan_in $TOP_RESULTS/6_final.odb
step scan_in_lane_bad must_fail "not a scan flop's SCD" scan_in $LANE_RESULTS/6_final.odb tests/cases/scan_in_to_logic.tcl
step scan_in_top_bad must_fail "not scan_en" scan_in $TOP_RESULTS/6_final.odb tests/cases/scan_en_lane_cut.tcl

# Wait for the sign-off runs, whose verdicts count as steps, and whose parasitics flat timing reads
if [ "${OWN_ONLY:-0}" != 1 ]; then
  echo "=== waiting for the sign-off runs"
  wait "$signoff_pid"
  for name in signoff_lane signoff_top signoff_eco; do
    line=$(grep " $name (" "$OUT/signoff_results.txt")
    if [ -z "$line" ]; then
      line="FAIL  $name (no result)"
    fi
    results+=("$line")
    case $line in FAIL*) failed=$((failed + 1)) ;; esac
    tail -n 4 "$OUT/$name.log"
  done
fi

# The strict antenna deck on the top's GDS, and the fill and antenna checks on their bad inputs
# The checks that read whole GDS files run after the sign-off runs: beside the top's and the ECO's DRC (17.5 and
# about 10 GB) the strict antenna deck ran the machine's 48 GB out, and the kernel stopped the ECO's DRC.
step strict_antenna bash scripts/strict_antenna.sh build/hde_top/fill/hde_top_filled.gds hde_top \
  "$OUT/strict_antenna.lyrdb" "$JOBS" 120
step fill_antenna_bad_inputs bash scripts/test_fill_antenna.sh

# Pin shapes on the grid at the top, outside the kit's SRAM cells, which the top's DRC checks inside the lanes only
step pin_grid_top python3 scripts/pin_grid.py build/hde_top/fill/hde_top_filled.gds hde_top

# The ECO's base layers against the frozen top's, and the XOR once more with one base-layer shape of the ECO moved
ECO_GDS=build/hde_top/fill_eco/hde_top_filled.gds
step base_xor_eco klayout -b -r scripts/base_xor.py -rd frozen=build/hde_top/fill/hde_top_filled.gds -rd eco=$ECO_GDS \
  -rd topcell=hde_top -rd threads="$JOBS"
step base_xor_eco_bad_input env BASE_XOR_WORK=build/own_checks/base_xor BASE_XOR_THREADS="$JOBS" \
  bash scripts/test_base_xor.sh build/hde_top/fill/hde_top_filled.gds $ECO_GDS hde_top

# Flat timing across the hierarchy, every mode, slow and fast, on the sign-off's extracted parasitics
step flat_timing bash scripts/flat_timing.sh
step flat_timing_bad_inputs bash scripts/test_flat_timing.sh

echo "=== summary"
printf '%s\n' "${results[@]}"
echo "own checks and sign-off: $((${#results[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
