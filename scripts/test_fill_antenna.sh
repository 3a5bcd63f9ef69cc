#!/usr/bin/env bash
# Tests of the fill and strict antenna scripts
#
# Usage: test_fill_antenna.sh [--drc]
#
# Builds the cases in tests/cases, fills them, requires the keep-out to stay empty of the layers that it bars, and
# the strict antenna check to fail on a long wire and pass on a short one. Density itself is judged by the sign-off
# command's density deck on the design's filled GDS, not here.
# With --drc the kit's DRC deck also runs on the small filled block, and every rule must have no more markers there
# than in the same block before fill.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/fillant/test
cases=$root/tests/cases
scripts=$root/scripts
threads=3
failures=0
mkdir -p "$work"

pass() {
  echo "pass: $*"
}

miss() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# run a check that must fail, with a FAIL line and a non-zero exit
expect_fail() {
  local name=$1
  shift
  "$@" >"$work/$name.out" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "^FAIL:" "$work/$name.out"; then
    pass "$name fails as it must ($(grep -c '^FAIL:' "$work/$name.out") FAIL lines)"
  else
    miss "$name did not fail (status $status), see $work/$name.out"
  fi
}

# run a check that must pass
expect_pass() {
  local name=$1
  shift
  "$@" >"$work/$name.out" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] && grep -q "^PASS:" "$work/$name.out"; then
    pass "$name passes"
  else
    miss "$name did not pass (status $status), see $work/$name.out"
  fi
}

# build the cases
echo "building the cases in $work"
python3 "$cases/fill_block.py" "$work/fill_block.gds" 900 500 || miss "cannot build the small block"
python3 "$cases/fill_block.py" "$work/fill_keepout.gds" 1000 850 100 450 || miss "cannot build the block with a keep-out"
python3 "$cases/antenna_gate_wire.py" "$work/antenna_long.gds" 2000 || miss "cannot build the long wire case"
python3 "$cases/antenna_gate_wire.py" "$work/antenna_short.gds" 20 || miss "cannot build the short wire case"

# fill the small block and check it
echo "filling the small block"
klayout -b -r "$scripts/fill_gds.py" -rd input="$work/fill_block.gds" -rd output="$work/fill_block_filled.gds" \
  -rd topcell=fill_block -rd report="$work/fill_block.json" >"$work/fill_block.out" 2>&1 || miss "fill of the small block"
grep -q "^wrote " "$work/fill_block.out" || miss "fill of the small block did not finish, see $work/fill_block.out"

# fill a top level over the unfilled block, with the block's filled GDS in its place and a keep-out that bars metal
echo "filling a top level over the block"
python3 "$cases/fill_top.py" "$work/fill_block.gds" fill_block "$work/fill_top.gds" 1100 600 || miss "cannot build the top"
klayout -b -r "$scripts/fill_gds.py" -rd input="$work/fill_top.gds" -rd output="$work/fill_top_filled.gds" \
  -rd topcell=fill_top -rd blocks="$work/fill_block_filled.gds" -rd keepout=1000,300,1100,600 \
  >"$work/fill_top.out" 2>&1 || miss "fill of the top"
grep -q "^replaced fill_block by " "$work/fill_top.out" || miss "the block was not replaced by its filled GDS"

# fill the block with a keep-out of 100 x 450 um in its north-east corner, barring every fill layer
echo "filling the block with a keep-out"
keepout=900,400,1000,850
klayout -b -r "$scripts/fill_gds.py" -rd input="$work/fill_keepout.gds" -rd output="$work/fill_keepout_filled.gds" \
  -rd topcell=fill_block -rd keepout=$keepout -rd keepout_layers=all >"$work/fill_keepout.out" 2>&1 \
  || miss "fill of the block with a keep-out"
grep -q "^wrote " "$work/fill_keepout.out" || miss "fill with a keep-out did not finish, see $work/fill_keepout.out"
grep -q "^removed 20 flow fill shapes" "$work/fill_keepout.out" || miss "the flow's 20 fill shapes in the keep-out were not removed"

# count every shape in the keep-out on the layers that it bars
echo "checking that the keep-out is empty"
python3 - "$work/fill_keepout_filled.gds" fill_block "$keepout" >"$work/keepout_empty.out" 2>&1 <<'EOF'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
box = db.DBox(*(float(value) for value in sys.argv[3].split(","))).to_itype(layout.dbu)
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in (1, 5, 8, 10, 30, 50, 67, 126, 134):
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, box, False)) & db.Region(box)
        if not shapes.is_empty():
            print(f"FAIL: {shapes.count()} shapes on {info.layer}/{info.datatype} in the keep-out")
            found += 1
if found == 0:
    print("PASS: the keep-out holds no shape on a barred layer")
sys.exit(1 if found else 0)
EOF
if [ $? -eq 0 ]; then pass "keep-out empty"; else miss "keep-out not empty, see $work/keepout_empty.out"; fi

# fill the small block inside its abstract's obstructions and under the TopMetal2 straps of a top that places it
# twice, at R0 and mirrored; the top must find the block's TopMetal2 fill under its straps, and a top whose straps
# over the mirrored block are shifted by 5 um must not
echo "filling the block inside its abstract and under a top's straps"
python3 "$cases/fill_straps_top.py" "$work/fill_block.gds" fill_block "$work/straps_top.gds" 6.1 \
  || miss "cannot build the top with straps"
python3 "$cases/fill_straps_top.py" "$work/fill_block.gds" fill_block "$work/straps_top_shifted.gds" 6.1 5 \
  || miss "cannot build the top with shifted straps"
klayout -b -r "$scripts/fill_gds.py" -rd input="$work/fill_block.gds" -rd output="$work/fill_block_under.gds" \
  -rd topcell=fill_block -rd abstract="$cases/fill_block_abstract.lef" -rd under="$work/straps_top.gds" \
  >"$work/fill_block_under.out" 2>&1 || miss "fill of the block under the straps, see $work/fill_block_under.out"
grep -q "^TopMetal2 under the straps of 2 places" "$work/fill_block_under.out" \
  || miss "the fill did not find the block's two places under the straps"
if grep -q "^TopMetal2 misses" "$work/fill_block_under.out"; then
  miss "the block's TopMetal2 fill under the straps misses the density limit, see $work/fill_block_under.out"
else
  pass "the block's TopMetal2 fill under the straps meets the density limit"
fi
margin_fill() {
  python3 - "$1" fill_block "$cases/fill_block_abstract.lef" <<'EOF'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
# the obstructions of the abstract, 1 um in, and the margin outside them
with open(sys.argv[3]) as lef:
    rects = [line.split()[1:5] for line in lef if line.split()[:1] == ["RECT"]]
inside = db.Region()
for rect in rects:
    inside.insert(db.DBox(*(float(value) for value in rect)).to_itype(layout.dbu))
margin = db.Region(top.bbox()) - inside.sized(-int(round(1.0 / layout.dbu)))
found = 0
for number, name in ((8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5"), (126, "TopMetal1")):
    index = layout.find_layer(number, 22)
    if index is None:
        continue
    shapes = db.Region(top.begin_shapes_rec(index)) & margin
    if not shapes.is_empty():
        print(f"FAIL: {shapes.count()} fill shapes of {name} in the margin outside the abstract's obstructions")
        found += 1
if found == 0:
    print("PASS: no metal fill in the margin outside the abstract's obstructions")
sys.exit(1 if found else 0)
EOF
}
expect_pass margin_fill_under margin_fill "$work/fill_block_under.gds"
expect_fail margin_fill_plain margin_fill "$work/fill_block_filled.gds"
klayout -b -r "$scripts/fill_gds.py" -rd input="$work/straps_top.gds" -rd output="$work/straps_top_filled.gds" \
  -rd topcell=fill_straps_top -rd blocks="$work/fill_block_under.gds" >"$work/straps_top.out" 2>&1 \
  || miss "fill of the top with straps, see $work/straps_top.out"
if [ "$(grep -c "TopMetal2 fill shapes lie under this level's TopMetal2" "$work/straps_top.out")" -eq 2 ]; then
  pass "the block's TopMetal2 fill lies under the top's straps at both places"
else
  miss "the top did not find the block's TopMetal2 fill under its straps at both places, see $work/straps_top.out"
fi
expect_fail straps_top_shifted klayout -b -r "$scripts/fill_gds.py" -rd input="$work/straps_top_shifted.gds" \
  -rd output="$work/straps_top_shifted_filled.gds" -rd topcell=fill_straps_top -rd blocks="$work/fill_block_under.gds"

# the strict antenna check fails on a long wire with no diode and passes on a short one
echo "checking antennas"
expect_fail antenna_long "$scripts/strict_antenna.sh" "$work/antenna_long.gds" antenna_gate_wire \
  "$work/antenna_long.lyrdb" $threads 10
grep -q "^FAIL: Ant.b_Metal2" "$work/antenna_long.out" || miss "the long wire did not fail on Ant.b_Metal2"
expect_pass antenna_short "$scripts/strict_antenna.sh" "$work/antenna_short.gds" antenna_gate_wire \
  "$work/antenna_short.lyrdb" $threads 10

# compare the kit's DRC markers of the small block before and after fill
if [ "${1:-}" = "--drc" ]; then
  drc=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
  for name in fill_block fill_block_filled; do
    echo "running the kit's DRC deck on $name"
    rm -rf "$work/drc_$name"
    # the kit's runner exits non-zero whenever it finds a marker, so its last line shows that it finished
    timeout 40m python3 "$drc" --path="$work/$name.gds" --topcell=fill_block --run_dir="$work/drc_$name" --mp=$threads \
      --no_density >"$work/drc_$name.out" 2>&1
    grep -q "Total DRC Run time" "$work/drc_$name.out" || miss "the DRC deck did not finish on $name, see $work/drc_$name.out"
  done
  python3 - "$work/drc_fill_block" "$work/drc_fill_block_filled" >"$work/drc_compare.out" 2>&1 <<'EOF'
import collections
import pathlib
import sys
import xml.etree.ElementTree as tree


def markers(folder):
    """Markers per rule over every report of a run."""
    reports = list(pathlib.Path(folder).glob("*.lyrdb"))
    if not reports:
        sys.exit(f"FAIL: no report in {folder}")
    counts = collections.Counter()
    for report in reports:
        for item in tree.parse(report).getroot().iter("item"):
            counts[item.findtext("category").strip("'")] += 1
    return counts


before, after = markers(sys.argv[1]), markers(sys.argv[2])
worse = {rule: (before[rule], count) for rule, count in after.items() if count > before[rule]}
for rule, (old, new) in sorted(worse.items()):
    print(f"FAIL: {rule}: {old} markers before fill, {new} after")
print(f"{sum(before.values())} markers before fill, {sum(after.values())} after, {len(worse)} rules worse")
if not worse:
    print("PASS: fill adds no DRC marker")
sys.exit(1 if worse else 0)
EOF
  if [ $? -eq 0 ]; then pass "fill adds no DRC marker ($(tail -2 "$work/drc_compare.out" | head -1))"; else miss "fill adds DRC markers, see $work/drc_compare.out"; fi
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures tests failed"
  exit 1
fi
echo "PASS: every test gave the expected result"
