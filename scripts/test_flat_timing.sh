#!/usr/bin/env bash
# Flat timing check on its bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."
BUILD=${FLAT_BUILD:-build/flat}/test
rm -rf "$BUILD"
mkdir -p "$BUILD"

JOBS=${FLAT_JOBS:-4}

# run the check on one bad input with the given settings; it must fail and print the phrase
expect_failure() {
  local name=$1 phrase=$2
  shift 2
  local log=$BUILD/$name.log
  echo "Running the check on $name"
  if env FLAT_BUILD="$BUILD/$name" "$@" bash scripts/flat_timing.sh >"$log" 2>&1; then
    echo "FAIL: the check passed on $name, see $log"
    return 1
  fi
  if ! grep -q -- "$phrase" "$log"; then
    echo "FAIL: the check on $name did not print '$phrase', see $log"
    return 1
  fi
  echo "The check failed on $name as it should: $(grep -m1 -- "$phrase" "$log")"
}

# start one bad input in the background, up to JOBS sessions at a time
start_case() {
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    sleep 2
  done
  expect_failure "$@" &
}

# Hold across a lane's edge: a minimum delay through u_lane0's result valid pin
start_case lane_hold "FAIL: func fast: hold slack" \
  FLAT_MODES=func FLAT_CORNERS=fast FLAT_EXTRA_SDC=tests/cases/flat_timing_lane_hold.sdc
lane_hold=$!

# Lost lane parasitics: a lane SPEF with one net
start_case lane_unannotated "drivers have no parasitics" \
  FLAT_MODES=func FLAT_CORNERS=slow FLAT_LANE_SPEF=tests/cases/flat_timing_lane_unannotated.spef
lane_unannotated=$!

# Lane netlist without its antenna diodes: the lane SPEF names pins that the netlist lacks
lane_netlist=${FLAT_LANE_NETLIST:-${FLAT_SIGNOFF_LANE:-build/signoff/hde_lane}/layout/final.v}
sed -f tests/cases/flat_timing_lane_no_diodes.sed "$lane_netlist" >"$BUILD/hde_lane_no_diodes.v"
start_case lane_no_diodes "lines of the SPEF files were not read" \
  FLAT_MODES=func FLAT_CORNERS=slow FLAT_LANE_NETLIST="$BUILD/hde_lane_no_diodes.v"
lane_no_diodes=$!

failed=0
wait $lane_hold || failed=$((failed + 1))
wait $lane_unannotated || failed=$((failed + 1))
wait $lane_no_diodes || failed=$((failed + 1))

# The hold miss must be the planted one: the lanes are identical, so u_lane0's output edge must read the planted
# 5 ns worse than u_lane1's, which the case leaves alone
log=$BUILD/lane_hold/func_fast/flat_timing.log
planted=$(awk '$1 == "FIGURE" && $2 == "u_lane0_outputs_min_ns" {print $3}' "$log" 2>/dev/null)
untouched=$(awk '$1 == "FIGURE" && $2 == "u_lane1_outputs_min_ns" {print $3}' "$log" 2>/dev/null)
if [ -z "$planted" ] || [ -z "$untouched" ] ||
    ! awk -v planted="$planted" -v untouched="$untouched" 'BEGIN { exit !(planted < 0 && planted < untouched - 3.0) }'; then
  echo "FAIL: output hold slack of u_lane0 is '$planted' and of u_lane1 '$untouched' ns; the planted miss is not seen"
  failed=$((failed + 1))
else
  echo "Output hold slack with the planted minimum delay: u_lane0 $planted ns, u_lane1 $untouched ns"
fi

# The unannotated drivers must be the lanes' own: a lane has about 30,000, so thousands must be listed for u_lane0
report=$BUILD/lane_unannotated/func_slow/annotation.rpt
inside=$(grep -c "^ u_lane0/" "$report" 2>/dev/null)
if [ "${inside:-0}" -lt 5000 ]; then
  echo "FAIL: only ${inside:-0} unannotated drivers inside u_lane0 with the lane SPEF of one net"
  failed=$((failed + 1))
else
  echo "Unannotated drivers inside u_lane0 with the lane SPEF of one net: $inside"
fi

# The lost diodes must show inside every lane, as unread SPEF lines and as drivers annotated in part
log=$BUILD/lane_no_diodes/func_slow/flat_timing.log
report=$BUILD/lane_no_diodes/func_slow/annotation.rpt
removed=$(grep -c "sg13g2_antennanp" "$lane_netlist" 2>/dev/null)
unread=$(awk '$1 == "FIGURE" && $2 == "spef_unread_lines" {print $3}' "$log" 2>/dev/null)
lanes_partial=0
for lane in u_lane0 u_lane1 u_lane2 u_lane3; do
  if awk -v lane=" $lane/" '/^Found [0-9]+ partially unannotated drivers/ {part = 1}
      part && index($0, lane) == 1 {found = 1} END {exit !found}' "$report" 2>/dev/null; then
    lanes_partial=$((lanes_partial + 1))
  fi
done
if [ "${removed:-0}" -eq 0 ] || [ "${unread:-0}" -lt "$removed" ] || [ "$lanes_partial" -ne 4 ]; then
  echo "FAIL: with ${removed:-0} diodes removed from the lane netlist, ${unread:-none} SPEF lines were unread and" \
    "$lanes_partial lanes listed drivers annotated in part"
  failed=$((failed + 1))
else
  echo "Lane netlist without its ${removed} diodes: ${unread} SPEF lines unread, drivers in part listed in all 4 lanes"
fi

if [ $failed -gt 0 ]; then
  echo "FAIL: $failed of 6 expectations on the bad inputs were not met"
  exit 1
fi
echo "The flat timing check failed on every bad input as planted"
