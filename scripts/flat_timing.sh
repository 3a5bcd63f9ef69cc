#!/usr/bin/env bash
# Flat timing of hde_top, every mode and corner
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# Settings from the environment: FLAT_MODES and FLAT_CORNERS take subsets, a SPEF setting of "none" times
# without wires, and FLAT_EXTRA_SDC is sourced after the mode's own files.
BUILD=${FLAT_BUILD:-build/flat}
JOBS=${FLAT_JOBS:-4}
TIMEOUT=${FLAT_TIMEOUT:-1800}
CORNERS=${FLAT_CORNERS:-slow fast}
SIGNOFF_TOP=${FLAT_SIGNOFF_TOP:-build/signoff/hde_top}
SIGNOFF_LANE=${FLAT_SIGNOFF_LANE:-build/signoff/hde_lane}

# Take each level's netlist from the sign-off run whose parasitics are read, because that netlist is written from the
# database that was extracted. The flow's 6_final.v leaves out the antenna diodes, which the SPEF names on the nets.
TOP_NETLIST=${FLAT_TOP_NETLIST:-$SIGNOFF_TOP/layout/final.v}
LANE_NETLIST=${FLAT_LANE_NETLIST:-$SIGNOFF_LANE/layout/final.v}
if [ "$JOBS" -gt 4 ]; then
  JOBS=4
fi

# check the tools
for tool in sta python3 timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool is not on PATH"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "FAIL: PDK_ROOT is not set"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "FAIL: FLOW_HOME is not set"; exit 1; }

# read the modes and their SDC files from the sign-off configuration
mode_table=$(python3 - <<'EOF'
import tomllib
with open("signoff/hde_top.toml", "rb") as file:
    configuration = tomllib.load(file)
for mode in configuration.get("mode", []):
    print(mode["name"], " ".join(mode["sdc"]))
EOF
) || { echo "FAIL: cannot read the modes of signoff/hde_top.toml"; exit 1; }
[ -n "$mode_table" ] || { echo "FAIL: signoff/hde_top.toml lists no mode"; exit 1; }
MODES=${FLAT_MODES:-$(echo "$mode_table" | awk '{print $1}' | xargs)}

# the sign-off names each corner by its Liberty view
signoff_corner() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    fast) echo fast_1p32V_m40C ;;
    *) echo "$1" ;;
  esac
}

# the SPEF of one level at one corner: the setting, else the sign-off's extraction, which must then exist
spef_for() {
  local setting=$1 signoff_folder=$2 corner=$3
  if [ -n "$setting" ]; then
    echo "$setting"
    return
  fi
  echo "$signoff_folder/parasitics/$(signoff_corner "$corner").spef"
}

# check the sign-off runs' netlists and parasitics
for corner in $CORNERS; do
  for file in "$TOP_NETLIST" "$LANE_NETLIST" \
      "$(spef_for "${FLAT_TOP_SPEF:-}" "$SIGNOFF_TOP" "$corner")" \
      "$(spef_for "${FLAT_LANE_SPEF:-}" "$SIGNOFF_LANE" "$corner")"; do
    [ "$file" = none ] || [ -r "$file" ] || { echo "FAIL: $file does not exist or cannot be read"; exit 1; }
  done
done

# run one mode at one corner
run_one() {
  local mode=$1 corner=$2
  local folder=$BUILD/${mode}_$corner
  rm -rf "$folder"
  mkdir -p "$folder"
  local sdc
  sdc=$(echo "$mode_table" | awk -v mode="$mode" '$1 == mode {$1 = ""; print substr($0, 2)}')
  if [ -z "$sdc" ]; then
    echo "FAIL: mode $mode is not in signoff/hde_top.toml" >"$folder/flat_timing.log"
    echo 1 >"$folder/rc"
    return
  fi
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc FLAT_OUT=$folder \
    FLAT_TOP_NETLIST=$TOP_NETLIST FLAT_LANE_NETLIST=$LANE_NETLIST \
    FLAT_TOP_SPEF=$(spef_for "${FLAT_TOP_SPEF:-}" "$SIGNOFF_TOP" "$corner") \
    FLAT_LANE_SPEF=$(spef_for "${FLAT_LANE_SPEF:-}" "$SIGNOFF_LANE" "$corner") \
    FLAT_EXTRA_SDC=${FLAT_EXTRA_SDC:-} \
    timeout "$TIMEOUT" sta -no_splash -exit -threads 1 scripts/flat_timing.tcl >"$folder/flat_timing.log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL: the session ran past $TIMEOUT s" >>"$folder/flat_timing.log"
  fi
  echo $status >"$folder/rc"
}

# start every mode and corner, up to JOBS at a time
mkdir -p "$BUILD"
echo "Flat timing: modes $MODES, corners $CORNERS, $JOBS sessions at a time"
echo "Top netlist $TOP_NETLIST, lane netlist $LANE_NETLIST"
start=$SECONDS
for mode in $MODES; do
  for corner in $CORNERS; do
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
      wait -n
    done
    echo "Starting $mode at $corner, log $BUILD/${mode}_$corner/flat_timing.log"
    run_one "$mode" "$corner" &
  done
done
wait
echo "All sessions ended after $((SECONDS - start)) s"

# one figure of a session, or "-" when it is missing
figure() {
  local value
  value=$(awk -v key="$2" '$1 == "FIGURE" && $2 == key {print $3}' "$1")
  echo "${value:--}"
}

# the least of some figures of a session
least() {
  local log=$1
  shift
  local pattern=$1
  awk -v pattern="$pattern" '$1 == "FIGURE" && $2 ~ pattern && $3 != "INF" {
      if (found == "" || $3 + 0 < found + 0) found = $3 }
    END { print (found == "" ? "-" : found) }' "$log"
}

# sum up
failed=0
printf '\n%-6s %-5s %9s %12s %9s %12s %13s %13s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
  "lane hold" "clk-reg hold" result
for mode in $MODES; do
  for corner in $CORNERS; do
    folder=$BUILD/${mode}_$corner
    log=$folder/flat_timing.log
    status=$(cat "$folder/rc" 2>/dev/null || echo 1)
    result=pass
    if [ "$status" != 0 ] || ! grep -q "^Flat timing of mode $mode at corner $corner: pass" "$log"; then
      result=FAIL
      failed=$((failed + 1))
    fi
    printf '%-6s %-5s %9s %12s %9s %12s %13s %13s  %s\n' "$mode" "$corner" \
      "$(figure "$log" setup_wns_ns)" "$(figure "$log" setup_tns_ns)" \
      "$(figure "$log" hold_wns_ns)" "$(figure "$log" hold_tns_ns)" \
      "$(least "$log" '^u_lane[0-9]+_.*_min_ns$')" "$(least "$log" '^(reg_clk_to_clk|clk_to_reg_clk)_min_ns$')" \
      "$result"
  done
done
echo "(ns; lane hold is the worst hold across any lane's edge, clk-reg hold the worst between clk and reg_clk)"

# list every failure with its session
for mode in $MODES; do
  for corner in $CORNERS; do
    log=$BUILD/${mode}_$corner/flat_timing.log
    if [ -f "$log" ]; then
      grep "^FAIL:" "$log" | sed "s/^FAIL: /FAIL: $mode $corner: /"
    fi
    status=$(cat "$BUILD/${mode}_$corner/rc" 2>/dev/null || echo none)
    if ! grep -q "^Flat timing of mode $mode at corner $corner: " "$log" 2>/dev/null; then
      echo "FAIL: $mode $corner: the session ended with status $status before its verdict, see $log"
    fi
  done
done
if [ $failed -gt 0 ]; then
  echo "Flat timing: $failed of $(($(echo $MODES | wc -w) * $(echo $CORNERS | wc -w))) sessions failed"
  exit 1
fi
echo "Flat timing: every mode and corner passed"
