#!/usr/bin/env bash
# Hand-off views
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

VIEWS_DIR=${VIEWS_DIR:-build/views}
VIEWS_LEVELS=${VIEWS_LEVELS:-hde_lane hde_top hde_top_eco}
NUM_CORES=${NUM_CORES:-2}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM=ihp-sg13g2
RULES=${PDK_ROOT:-/opt/pdk}/$PLATFORM/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CORNERS="slow typ fast"
MODES="func shift mbist"

# Each level's design, final results, filled GDS and sign-off run
LANE_RESULTS=build/hde_lane/results/$PLATFORM/hde_lane/base
TOP_RESULTS=build/hde_top/results/$PLATFORM/hde_top/base
ECO_RESULTS=${ECO_RESULTS:-build/hde_top/results/$PLATFORM/hde_top/eco}
declare -A DESIGN=([hde_lane]=hde_lane [hde_top]=hde_top [hde_top_eco]=hde_top)
declare -A RESULTS=([hde_lane]=$LANE_RESULTS [hde_top]=$TOP_RESULTS [hde_top_eco]=$ECO_RESULTS)
declare -A GDS=([hde_lane]=build/hde_lane/fill/hde_lane_filled.gds [hde_top]=build/hde_top/fill/hde_top_filled.gds
                [hde_top_eco]=${ECO_GDS:-build/hde_top/fill_eco/hde_top_filled.gds})
declare -A SIGNOFF=([hde_lane]=${VIEWS_SIGNOFF_LANE:-build/signoff/hde_lane} [hde_top]=${VIEWS_SIGNOFF_TOP:-build/signoff/hde_top}
                    [hde_top_eco]=${VIEWS_SIGNOFF_ECO:-build/signoff/hde_top_eco})

# Sign-off's corner names, and the capacitance of each corner against the kit's nominal extraction rules. The kit's
# max and min rule files are not used: on the fifth pass lane the max file gave -6.7 ns of setup, where the nominal
# rules with this scale give sign-off's +0.020 ns.
declare -A SIGNOFF_CORNER=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A CAP_FACTOR=([slow]=1.12 [typ]=1.0 [fast]=0.88)

START=$SECONDS
fail() {
  echo "FAIL: $*"
  exit 1
}
note() {
  echo "views [$((SECONDS - START)) s] $*"
}
need() {
  local file
  for file in "$@"; do
    [ -s "$file" ] || fail "missing or empty input $file"
  done
}

# Check that a written view is whole: never empty, and with the parts its kind must have
check_view() {
  local kind=$1 file=$2 design=$3
  [ -s "$file" ] || fail "$file is empty or was not written"
  case $kind in
    gds)
      [ "$(head -c 4 "$file" | od -An -tx1 | tr -d ' ')" = 00060002 ] || fail "$file does not start with a GDS header"
      ;;
    lef)
      grep -q "^MACRO $design\$" "$file" || fail "$file has no macro $design"
      grep -q "^  SIZE " "$file" || fail "$file has no size"
      grep -q "USE POWER" "$file" || fail "$file has no power pin"
      [ "$(grep -c '^  PIN ' "$file")" -gt 2 ] || fail "$file has no signal pins"
      grep -q "^END LIBRARY" "$file" || fail "$file is cut short"
      ;;
    lib)
      grep -q "^library (" "$file" || fail "$file has no library group"
      grep -q "cell (\"$design\")" "$file" || fail "$file has no cell $design"
      grep -q 'pin("' "$file" || fail "$file has no pins"
      grep -q 'related_pin : "clk"' "$file" || fail "$file has no timing arc to clk"
      grep -q 'timing_type : setup_rising' "$file" || fail "$file has no setup arc"
      tail -n 3 "$file" | grep -q '^}' || fail "$file is cut short"
      ;;
    verilog)
      grep -q "^module $design" "$file" || fail "$file has no module $design"
      grep -q "^endmodule" "$file" || fail "$file is cut short"
      [ "$(grep -c '^ *sg13g2_' "$file")" -gt 0 ] || fail "$file has no cells"
      ;;
    lvs)
      grep -q "^module $design" "$file" || fail "$file has no module $design"
      grep -q "^endmodule" "$file" || fail "$file is cut short"
      grep -q "\.VDD(VDD)" "$file" || fail "$file has no supply connections"
      grep -q "sg13g2_fill_\|sg13g2_decap_" "$file" || fail "$file has no physical-only cells"
      ;;
    spef)
      grep -q "^\*DESIGN \"$design\"" "$file" || fail "$file is not of $design"
      [ "$(grep -c '^\*D_NET' "$file")" -gt 0 ] || fail "$file has no nets"
      grep -q "^\*END" "$file" || fail "$file is cut short"
      ;;
    sdc)
      grep -q "^create_clock" "$file" || fail "$file has no clock"
      grep -q "^set_input_delay" "$file" || fail "$file has no input delay"
      grep -q "^set_output_delay" "$file" || fail "$file has no output delay"
      ;;
    odb)
      ;;
    *)
      fail "no check for a view of kind $kind"
      ;;
  esac
}

# Check one file alone: scripts/views.sh check KIND FILE DESIGN
if [ "${1:-}" = check ]; then
  [ $# -eq 4 ] || fail "usage: scripts/views.sh check KIND FILE DESIGN"
  check_view "$2" "$3" "$4"
  echo "$3: a whole $2 view of $4"
  exit 0
fi

# Run one OpenROAD session in the flow's setting of a level
session() {
  local config=$1 script=$2 log=$3
  shift 3
  env "$@" make --no-print-directory -f "$FLOW_HOME/Makefile" PROJECT_ROOT="$PWD" NUM_CORES="$NUM_CORES" \
    FLOW_HOME="$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/$config/config.mk" run-tcl RUN_TCL="$PWD/flow/lib/$script" \
    > "$log" 2>&1 || { tail -20 "$log"; fail "session $script failed, see $log"; }
}

# Copy a file and check that the copy is the same
copy() {
  cp "$1" "$2"
  cmp -s "$1" "$2" || fail "$2 differs from $1"
}

views() {
  local level=$1
  local design=${DESIGN[$level]} results=${RESULTS[$level]} gds=${GDS[$level]} signoff=${SIGNOFF[$level]}
  local db=$results/6_final.odb out=$VIEWS_DIR/$level
  local corner mode

  # Inputs, all of them before any session
  need "$db" "$gds"
  for mode in $MODES clocks ports; do
    need constraints/$design/$mode.sdc
  done
  if grep -q "set_driving_cell" constraints/$design/clocks.sdc; then
    fail "constraints/$design/clocks.sdc sets a driving cell, which would enter every arc of the timing views"
  fi
  if [ "$design" = hde_top ]; then
    for corner in $CORNERS; do
      need build/hde_lane/abstract/hde_lane_$corner.lib
      [ build/hde_lane/abstract/hde_lane_$corner.lib -nt $LANE_RESULTS/6_final.odb ] || \
        fail "build/hde_lane/abstract/hde_lane_$corner.lib is older than the lane's final database"
    done
  fi
  rm -rf "$out"
  mkdir -p "$out/logs" "$out/reports" "$out/constraints"
  note "$level: views of $db into $out"

  # Filled GDS
  copy "$gds" "$out/$design.gds"
  check_view gds "$out/$design.gds" "$design"
  note "$level: GDS from $gds"

  # Parasitics: sign-off's extraction where it read this same database, else the kit's rules of each corner
  local source=own
  if [ -f "$signoff/layout/final.odb" ] && cmp -s "$signoff/layout/final.odb" "$db"; then
    source=signoff
    for corner in $CORNERS; do
      [ -s "$signoff/parasitics/${SIGNOFF_CORNER[$corner]}.spef" ] || source=own
    done
    [ $source = signoff ] || note "$level: $signoff read this database but lacks a corner's parasitics"
  elif [ -d "$signoff" ]; then
    note "$level: $signoff holds no copy of $db"
  else
    note "$level: no sign-off run at $signoff"
  fi
  for corner in $CORNERS; do
    if [ $source = signoff ]; then
      copy "$signoff/parasitics/${SIGNOFF_CORNER[$corner]}.spef" "$out/${design}_$corner.spef"
      note "$level: SPEF $corner from sign-off's extraction, $signoff/parasitics/${SIGNOFF_CORNER[$corner]}.spef"
    else
      need "$RULES"
      session $design views_extract.tcl "$out/logs/extract_$corner.log" VIEWS_DB="$db" VIEWS_CORNER=$corner \
        VIEWS_RULES="$RULES" VIEWS_CAP_FACTOR=${CAP_FACTOR[$corner]} VIEWS_OUT="$out"
      note "$level: SPEF $corner extracted here with $(basename "$RULES"), capacitance times ${CAP_FACTOR[$corner]}"
    fi
    check_view spef "$out/${design}_$corner.spef" "$design"
  done
  echo "$source" > "$out/reports/parasitics_source.txt"

  # Timing views, one corner a session
  for corner in $CORNERS; do
    session $design views_liberty.tcl "$out/logs/liberty_$corner.log" VIEWS_DB="$db" VIEWS_CORNER=$corner \
      VIEWS_SDC="$PWD/constraints/$design/clocks.sdc" VIEWS_SPEF="$out/${design}_$corner.spef" VIEWS_OUT="$out" \
      VIEWS_REPORT="$out/reports/${design}_${corner}_clock_latency.rpt"
    check_view lib "$out/${design}_$corner.lib" "$design"
    note "$level: Liberty $corner, $(grep -h "^worst slack" "$out/logs/liberty_$corner.log" || echo "no slack line")"
  done

  # Abstract and netlists
  session $design views_layout.tcl "$out/logs/layout.log" VIEWS_DB="$db" VIEWS_OUT="$out"
  check_view lef "$out/$design.lef" "$design"
  check_view verilog "$out/$design.v" "$design"
  check_view lvs "$out/${design}_lvs.v" "$design"
  note "$level: LEF, netlist and LVS netlist"

  # Constraints of each mode, resolved, and the files they were read from
  for mode in $MODES; do
    session $design views_sdc.tcl "$out/logs/sdc_$mode.log" VIEWS_DB="$db" VIEWS_MODE=$mode \
      VIEWS_SDC="constraints/$design/$mode.sdc constraints/$design/clocks.sdc constraints/$design/ports.sdc" \
      VIEWS_SPEF="$out/${design}_slow.spef" VIEWS_OUT="$out"
    if grep -q "^\[WARNING STA" "$out/logs/sdc_$mode.log"; then
      grep "^\[WARNING STA" "$out/logs/sdc_$mode.log" | head -5
      fail "$level: the $mode constraints read with warnings"
    fi
    check_view sdc "$out/${design}_$mode.sdc" "$design"
    note "$level: SDC $mode"
  done
  cp constraints/$design/*.sdc "$out/constraints/"

  # The ECO's database
  if [ "$level" = hde_top_eco ]; then
    copy "$db" "$out/$design.odb"
    check_view odb "$out/$design.odb" "$design"
    note "$level: database"
  fi
}

# Check that the view check fails on its bad inputs: an empty netlist and a timing view without arcs
note "checking that the view check fails on tests/cases/views_empty.v and tests/cases/views_lib_no_arcs.lib"
for bad in "verilog tests/cases/views_empty.v is empty" "lib tests/cases/views_lib_no_arcs.lib has no timing arc"; do
  set -- $bad
  if message=$(check_view "$1" "$2" hde_lane); then
    fail "the view check passed on $2"
  fi
  [[ $message == *"$2 ${*:3}"* ]] || fail "the view check failed on $2 without saying '${*:3}': $message"
  echo "  $message"
done

written=()
missing=()
for level in $VIEWS_LEVELS; do
  [ -n "${DESIGN[$level]:-}" ] || fail "no level $level"
  if [ "$level" = hde_top_eco ] && [ ! -e "${RESULTS[$level]}/6_final.odb" ]; then
    note "$level: no ECO database at ${RESULTS[$level]}/6_final.odb, so no ECO views are written"
    missing+=("$level (no database at ${RESULTS[$level]}/6_final.odb)")
    continue
  fi
  views "$level"
  written+=("$level")
done

echo "=== views"
for level in "${written[@]}"; do
  ls -l "$VIEWS_DIR/$level" | awk -v level="$level" '/^-/ { printf "%-12s %12d  %s\n", level, $5, $9 }'
done
echo "written: ${written[*]:-none}"
if [ ${#missing[@]} -gt 0 ]; then
  echo "FAIL: NOT WRITTEN: ${missing[*]}"
  exit 1
fi
