# KLAIPEDA-HDE hazard evaluator

KLAIPEDA-HDE scores candidate landing sites on the elevation map that a lander's descent lidar builds. The top level,
`hde_top`, takes the map on a 64-bit AXI4-Stream, adds a 4-bit residue check to every 12-bit sample and broadcasts
each stored word to four identical lane partitions, `hde_lane`. Each lane keeps a 64-row band of the map in four SRAMs
and, for every site, finds the pad heights for eight headings, fits the plane under the pads and measures the body
disc's clearance above it. Results leave on a 32-bit AXI4-Stream through two ping-pong SRAMs. Memory BIST over all
18 SRAMs and an IEEE 1149.1 TAP sit at the top. The design is in IHP SG13G2 at 115 MHz (8.696 ns) at the slow corner.

![hde_top routed](runs/sixth_pass_hde_top.png)

The picture shows the routed top of the sixth pass: the four lanes (two of them mirrored) with the channels between
them, the top's own logic in the south strip and the east column, the keep-out in the north-east, and the two result
bank SRAMs in the south-east corner.

**Both levels are signed off at their targets: SIGNOFF PASS for `hde_lane` (29 checks) and for `hde_top` (30 checks)
in the sixth pass, with `signoff/pending` empty, and every own check passes.** Three things stay open before release
1.0: the databases were not rebuilt from an empty build folder in one `make signoff` (the lane's is the fourth pass's
routing through the new fix stage, and the top's build predates two commits that keep the ECO's hooks), the metal-only
ECO is not built, and release 1.0 is not declared. The release bars pass on both databases (`signoff run --release`:
SIGNOFF PASS, lane 30 checks, top 31). `runs/sixth_pass.rst` records the
runs. The RTL is frozen at `c806e56`; one change since, with its reason, is named in `doc/plan.rst` (RTL freeze).

## Targets

Figures come from the sixth pass (`runs/sixth_pass.rst`). The lane: its database of the fourth pass through the fix
stage of `ecb37f5`, signed off in `build/signoff/hde_lane_p6`. The top: rebuilt from synthesis with the flow of
`a4c44ad`, its fix stage run again with the sign-off mode's setup guard of `ceaa126`, signed off in
`build/signoff/hde_top_p6b`. The own checks ran on both databases at `e8cf551` (`OWN_ONLY=1 scripts/signoff.sh`).
`1596bcc` and `e8cf551` (the ECO's hooks kept through the floorplan) change the top's build and are not in this
database; CI builds them through placement. CI: see Status.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | lane PASS (29 checks), top PASS (30 checks) | sign-off of both levels, sixth pass |
| Site cycles, interior site, 88-tile disc | at most 512 | 493 | bench `test=workload` |
| Setup slack, slow corner, lane | 0 at sign-off | +0.0015 ns (`capture_q[1]` into `check_fail`) | sign-off of the lane, sixth pass |
| Hold, lane | 0 at sign-off | +0.028 ns | sign-off of the lane, sixth pass |
| Setup slack, slow corner, top | 0 at sign-off | +0.0014 ns (`m_res_tready` into the result buffer's skid counter) | sign-off of the top, sixth pass |
| Hold, top | 0 at sign-off | +0.0055 ns (fast corner, a map receiver scan input) | sign-off of the top, sixth pass |
| Flat timing across the hierarchy | met | passes in every mode and corner: setup +0.002 ns, hold +0.163 ns slow and +0.005 ns fast; across the lanes' edges +0.215 and +0.172 ns; no SPEF line unread, no driver annotated in part | `scripts/flat_timing.sh`, sixth pass |
| Lane cells (flow synthesis) | at most 34,000 synthesized (1.5 x would be 51,000) | 27,605 at synthesis; 32,129 logic cells routed, without fill, decap and spares | `size` passes |
| SRAM macros | 18 | 18 | floorplan check |
| Outline | lane at most 2,292,600 um2, top at most 11,446,300 um2 | 2,292,545 and 11,446,253 um2 | `goals`, sign-off, sixth pass |
| Lane utilization, routed | 52% within one point | 52.74% | `scripts/check_layout.tcl`, sixth pass |
| Keep-out | a twentieth of the top, no cells, no Metal1-5 | passes (280 by 2,043.97 um, 5.00%) | `scripts/check_layout.tcl`, sixth pass |
| Channels | at most 40 um, no functional logic | passes | `scripts/check_layout.tcl`, sixth pass |
| Static IR drop, lane | 0.6% | VSS 0.103%, VDD 0.115% | sign-off of the lane, sixth pass |
| Static IR drop, top | 1.0% | VDD 0.790%, VSS 0.550%, with 238.33 mW (each lane at its own 53.03 mW) | sign-off of the top, sixth pass |
| Static IR drop, both levels | 2% at 1.25 x the workload | VDD 0.905% (0.790 + 0.115), 1.13% at 1.25 x; VSS 0.653%, 0.82% at 1.25 x | the two rows above |
| Lane DRC, LVS, antenna | clean | DRC passes every rule, density included; LVS passes; 0 antenna nets | sign-off of the lane, sixth pass |
| Top DRC, LVS, antenna | clean | DRC passes every rule, density included, with the signed-off lane as a black box; LVS passes; 0 antenna nets | sign-off of the top, sixth pass |
| Fill density | the kit's deck | every density rule passes at both levels (lane TopMetal2 28.81%) | sign-off, `drc`, sixth pass |
| Electrical (slew, load, fanout) | Liberty's limits | pass at both levels | sign-off, sixth pass |
| Clock slew | 150 ps | pass at both levels (top worst 124 ps at a spare flop) | sign-off `clocks`, sixth pass |
| Decap in every 50 um square | at least 3% of the cells | lane: 0 of 745 squares miss; top: 0 of 712 (worst 3.26%) | `scripts/check_layout.tcl`, sixth pass |
| Spare cells within 150 um | 2% of cell area | lane 2.40% (fourth pass's placement); top 7.33%, worst 115.1 um | `scripts/check_layout.tcl`, sixth pass |
| Supply taps | five a rail: two north, two south, one west | passes | `scripts/check_layout.tcl`, sixth pass |
| Scan shift through every chain | passes | lane (2 chains, 3,920 flops) and top (10 chains, 17,893 flops) pass on the final netlists | `scripts/scan_shift.py`, sixth pass |
| Four-state reset, top | no unknown control output | passes on the final netlist | `scripts/four_state.py`, sixth pass |
| Strict antenna deck, top | ratio at most 220 | passes: 8 items, 2 gates over 200, none above 220 (50 above 220 in the fifth pass) | `scripts/strict_antenna.sh`, sixth pass |
| Pin grid | every pin on the 5 nm grid | passes | `scripts/pin_grid.py`, sixth pass |
| Metal-only overflow ECO | XOR-clean base layers, SIGNOFF PASS | not built; the XOR check and its cases are in CI | open |
| MBIST and TAP on the final netlist | pass | passes at both levels | sign-off `gatesim`, sixth pass |
| Mutants caught, top | 85% of 30, 70% of 20 | 90% and 85%, passes | the top's sign-off, sixth pass |
| Mutants caught, lane | 85% of 30 | 26 of 30 (86.7%), passes | the lane's sign-off, sixth pass |
| Coverage | 90% lines and branches | passes at both levels | CI, and both sign-off runs |

## Using it

You need the machine's tools: OpenROAD with the ORFS flow at `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus, KLayout, the IHP SG13G2 kit at `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs, is:

    make ci

It runs `signoff` on the design files, the bench, coverage and the mutants, both levels through placement, the early
constraint checks, the floorplan and scan chain check, the top grid's feed check, the ECO hook check on the
synthesized and the placed top, the pin grid check's two cases and the base-layer XOR's cases. Its time is under
Status.

`make signoff` builds both levels to filled GDS (`make lane`, `make top`) and then runs `scripts/signoff.sh`: the
sign-off command on both levels in full, and the project's own checks of what the command does not measure, each
with its bad inputs from `tests/cases/`: the layout targets (`scripts/check_layout.tcl`), the scan shift simulation
through every chain and the four-state reset simulation on the final netlists (`scripts/scan_shift.py`,
`scripts/four_state.py`), flat timing across the hierarchy (`scripts/flat_timing.sh`), the strict antenna deck at
the top (`scripts/strict_antenna.sh`), the fill tests (`scripts/test_fill_antenna.sh`) and the pin grid at the top
(`scripts/pin_grid.py`), then the hand-off views (`make views`, `doc/integration.rst`), which fail until the
metal-only ECO's database exists. It runs outside CI. Both
levels run a repair stage on their routed wires (`flow/lib/eco.tcl`) and then a fix stage that clears antenna and
load misses as sign-off reads them, rerouting only the nets it changes (`flow/lib/eco_fix.tcl`). Other targets: `make place-lane`, `make abstract-lane`, `make place-top`,
`make grt-top`, `make check-floorplan`, `make fill-lane`, `make fill-top`. Build results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `hde_pkg.sv`, `common/` wrappers, `lane/`, `top/` |
| `model/` | the reference model that the bench uses as its scoreboard |
| `tb/` | the top-level bench and the project's SRAM models with their upset hook |
| `constraints/` | SDC for each level and mode (`func`, `shift`, `mbist`) |
| `flow/` | the flow: shared scripts in `lib/`, and setup, floorplan, pins and grid for each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface, integration notes and the design review |
| `runs/` | the run table and the records of runs that decided something |
| `scripts/`, `tests/cases/` | CI scripts and the project's own checks with their bad inputs |

## Status

Closed: the specification and reference model; the full RTL at both levels, frozen at `c806e56` with one change
since, for a report (`doc/plan.rst`, RTL freeze); the bench, passing on the RTL and, from random starts, at gate level,
with a race case for the framing error's clear and a reset-state check after each of its 32 reset trials; coverage
and mutants at both levels; constraints by mode; **both levels signed off (SIGNOFF PASS) in the sixth pass**, with
their repair stage and the new fix stage on the routed wires, which clears antenna and load misses as sign-off reads
them and, at the top, setup in the `func` mode, rerouting only the nets it changes; the top's grid (both rails' straps
in the channel between the lane rows, with a feed check at the floorplan); antenna repair on the top's global routes
(GRT-0232 had a cause: the repair's own legalization took up every cell); the spare flops' clock slew; flat timing
across the hierarchy (its reading corrected: the flow's Liberty and sign-off's netlists); the strict antenna deck;
the hand-off views (`make views`); every own check.

Open:

- One `make signoff` from an empty build folder. The lane's database is the fourth pass's routing through the sixth
  pass's fix stage, and the top's was built before `1596bcc` and `e8cf551`, which keep the ECO's five hooks through
  the floorplan (this top lost three of them to dead-logic removal and the tie repair; CI now checks them on the
  placed top). The top must be built again before the ECO.
- The metal-only ECO (the sticky overflow bit), its configuration and its sign-off, and release 1.0. The base-layer
  XOR (`scripts/base_xor.py`) and its cases are in CI.
- Thin margins: setup +0.0015 ns in the lane and +0.0014 ns at the top, hold +0.0055 ns at the top. The fix stage aims
  0.03 ns above its floor, and its rerouting took most of that.
- Keep-out at placement: global placement still leaves 4 cells in the keep-out and 82 over the macros, and
  legalization moves cells by up to 278.7 um. Not changed.
- Release bars: `signoff run --release` gives SIGNOFF PASS on both sixth pass databases (lane 30 checks,
  `build/signoff/hde_lane_release`; top 31, `build/signoff/hde_top_release`). Release 1.0 waits for the clean rebuild
  and the ECO.
- Mutant survivors: lost resets that no port can show, an inverted clock at one table register's gate that a table
  write reaches only between frames, reloads of unchanged values, and a shorter BIST settle time that the
  specification does not fix; each listed with its reason in `runs/sixth_pass.rst`.
- Specification: a framing error set in the first core cycle of the clear's register cycle is cleared by it; the
  interface now says so (`doc/interface.rst`).
- The locked limits time `tck` at 50 ns (20 MHz) in the shift mode, while the requirements shift scan at 25 MHz; chain
  9 holds the TAP's `tck` flops.
- The design holds about 142,300 cells without fill, decap and spares, against the plan's 80,000 instances: four
  lanes of about 32,100 logic cells and the top's 13,800.

The `tool:` row of the fifth pass is gone: sign-off 1.6d takes a lane whose own run passed DRC as a black box at the
top, so the kit's off-grid SRAM pin inside the lanes is no longer counted there; `scripts/pin_grid.py` still passes.

CI passed on a clean clone of `5875ea0`, 20 of 20 steps, in about 16 minutes, with an empty HOME; the commit after it
changes only this line of the README.
