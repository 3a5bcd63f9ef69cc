#!/usr/bin/env bash
# Tests of the base-layer XOR
#
# Usage: test_base_xor.sh [FROZEN.gds ECO.gds TOPCELL]
#
# On a small block built from the kit's cells: a metal-only change must pass and one moved Activ shape must fail.
# Given a frozen GDS and its ECO, the ECO must pass, and the ECO with one Activ shape moved must fail.
# BASE_XOR_WORK names the work folder (default build/base_xor/test).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${BASE_XOR_WORK:-$root/build/base_xor/test}
cases=$root/tests/cases
threads=${BASE_XOR_THREADS:-3}
failures=0
mkdir -p "$work"

pass() {
  echo "pass: $*"
}

miss() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# run the XOR and compare its verdict with the expected one
xor() {
  local name=$1 expected=$2 frozen=$3 eco=$4 top=$5
  klayout -b -r "$root/scripts/base_xor.py" -rd frozen="$frozen" -rd eco="$eco" -rd topcell="$top" \
    -rd threads=$threads >"$work/$name.out" 2>&1
  local status=$?
  if [ "$expected" = pass ] && [ "$status" -eq 0 ] && grep -q "^PASS:" "$work/$name.out"; then
    pass "$name passes"
  elif [ "$expected" = fail ] && [ "$status" -ne 0 ] && grep -q "^FAIL: Activ" "$work/$name.out"; then
    pass "$name fails as it must: $(grep -m1 '^FAIL: Activ' "$work/$name.out")"
  else
    miss "$name did not $expected (status $status), see $work/$name.out"
  fi
}

# build the small block and its two changes
echo "building the cases in $work"
python3 "$cases/fill_block.py" "$work/block.gds" 900 500 || miss "cannot build the small block"
python3 "$cases/base_xor_change.py" "$work/block.gds" fill_block "$work/block_metal.gds" metal \
  || miss "cannot change the block's metal"
python3 "$cases/base_xor_change.py" "$work/block_metal.gds" fill_block "$work/block_moved.gds" moved \
  || miss "cannot move a shape of the block"
echo "comparing the small block"
xor block_metal pass "$work/block.gds" "$work/block_metal.gds" fill_block
xor block_moved fail "$work/block.gds" "$work/block_moved.gds" fill_block

# the ECO itself, and the ECO with one Activ shape moved
if [ $# -eq 3 ]; then
  echo "comparing $2 with $1"
  xor eco pass "$1" "$2" "$3"
  python3 "$cases/base_xor_change.py" "$2" "$3" "$work/eco_moved.gds" moved || miss "cannot move a shape of the ECO"
  xor eco_moved fail "$1" "$work/eco_moved.gds" "$3"
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures tests failed"
  exit 1
fi
echo "PASS: every test gave the expected result"
