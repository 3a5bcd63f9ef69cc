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

**The lane is signed off; the top is not.** The lane's sign-off run of the sixth pass says SIGNOFF PASS (29 checks).
The top's full run leaves two items, each in `signoff/pending`: setup on two paths (-0.552 ns) and the kit's
off-grid SRAM pin inside the lanes, a `tool:` row. `runs/sixth_pass.rst` records the runs. The RTL is frozen at
`c806e56`; one change since, with its reason, is named in `doc/plan.rst` (RTL freeze).

## Targets

Figures come from the sixth pass (`runs/sixth_pass.rst`): the lane's database of the fourth pass through the fix
stage of `ecb37f5`, and the top rebuilt from synthesis at `a4c44ad` with the fix stage of `ecb37f5`; both signed off in
full (`build/signoff/hde_lane_p6`, `build/signoff/hde_top_p6`, the top's power, drop, levels and LVS again after the
lane's run in `build/signoff/hde_top_p6_power`), and the own checks on those databases
(`OWN_ONLY=1 scripts/signoff.sh` at `3c2ef59`). Commits after `ecb37f5` that change a build (the ECO hooks' hold
through the floorplan, `1596bcc`) are not yet built. CI: see Status.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Site cycles, interior site, 88-tile disc | at most 512 | 493 | bench `test=workload` |
| Lane sign-off | SIGNOFF PASS | PASS, 29 checks | sign-off of the lane, sixth pass |
| Setup slack, slow corner, lane | 0 at sign-off | +0.0015 ns (`capture_q[1]` into `check_fail`) | sign-off of the lane, sixth pass |
| Hold, lane | 0 at sign-off | +0.028 ns | sign-off of the lane, sixth pass |
| Setup slack, slow corner, top | 0 at sign-off | -0.552 ns in `func` and `mbist` (`scan_in[9]` behind a hold delay cell that drives 232 fF), and -0.175 ns in `func` (the scheduler's table read into `bc_data[0]`) | sign-off of the top, sixth pass |
| Hold, top | 0 at sign-off | +0.0115 ns | sign-off of the top, sixth pass |
| Flat timing across the hierarchy | met | FAIL: setup -0.242 ns in `func` and `mbist` on the same two top paths (the flat session counts the port budget from the mean clock arrival); inside the lanes no miss; hold +0.163 ns slow, +0.011 ns fast; across the lanes' edges +0.209 and +0.166 ns; no driver annotated in part | `scripts/flat_timing.sh`, sixth pass |
| Lane cells (flow synthesis) | at most 34,000 synthesized (1.5 x would be 51,000) | 27,605 at synthesis; 32,129 logic cells routed, without fill, decap and spares | `size` passes |
| SRAM macros | 18 | 18 | floorplan check |
| Outline | lane at most 2,292,600 um2, top at most 11,446,300 um2 | 2,292,545 and 11,446,253 um2 | `goals`, sign-off, sixth pass |
| Lane utilization, routed | 52% within one point | 52.74% | `scripts/check_layout.tcl`, sixth pass |
| Keep-out | a twentieth of the top, no cells, no Metal1-5 | passes (280 by 2,043.97 um, 5.00%) | `scripts/check_layout.tcl`, sixth pass |
| Channels | at most 40 um, no functional logic | passes | `scripts/check_layout.tcl`, sixth pass |
| Static IR drop, lane | 0.6% | VSS 0.103%, VDD 0.115% | sign-off of the lane, sixth pass |
| Static IR drop, top | 1.0% | VDD 0.79%, VSS 0.55%, with 238.33 mW (each lane at its own 53.03 mW) | sign-off of the top, sixth pass, power run |
| Static IR drop, both levels | 2% at 1.25 x the workload | VDD 0.905% (0.79 + 0.115), 1.13% at 1.25 x; VSS 0.653%, 0.82% at 1.25 x | the two rows above |
| Lane DRC, LVS, antenna | clean | DRC passes every rule, density included; LVS passes; 0 antenna nets | sign-off of the lane, sixth pass |
| Top DRC, LVS, antenna | clean | DRC: only the 16,384 markers of the kit's off-grid SRAM pin inside the lanes (a `tool:` row; `scripts/pin_grid.py` passes); LVS passes, the lane included; 0 antenna nets | sign-off of the top, sixth pass |
| Fill density | the kit's deck | every density rule passes at both levels (lane TopMetal2 28.81%) | sign-off, `drc`, sixth pass |
| Electrical (slew, load, fanout) | Liberty's limits | pass at both levels | sign-off, sixth pass |
| Clock slew | 150 ps | pass at both levels (top worst 124 ps at a spare flop) | sign-off `clocks`, sixth pass |
| Decap in every 50 um square | at least 3% of the cells | lane: 0 of 745 squares miss; top: 0 of 712 (worst 3.26%) | `scripts/check_layout.tcl`, sixth pass |
| Spare cells within 150 um | 2% of cell area | lane 2.40% (fourth pass's placement); top 7.33%, worst 115.1 um | `scripts/check_layout.tcl`, sixth pass |
| Supply taps | five a rail: two north, two south, one west | passes | `scripts/check_layout.tcl`, sixth pass |
| Scan shift through every chain | passes | lane (2 chains, 3,920 flops) and top (10 chains, 17,893 flops) pass on the final netlists | `scripts/scan_shift.py`, sixth pass |
| Four-state reset, top | no unknown control output | passes on the final netlist | `scripts/four_state.py`, sixth pass |
| Strict antenna deck, top | ratio at most 220 | passes: 8 items, 2 gates over 200, none above 220 (worst 202.0; 50 above 220 in the fifth pass) | `scripts/strict_antenna.sh`, sixth pass |
| Metal-only overflow ECO | XOR-clean base layers, SIGNOFF PASS | not built on a signed-off top; the XOR check and its cases are in CI | open |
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
(`scripts/pin_grid.py`), then the hand-off views (`make views`, `doc/integration.rst`). It runs outside CI. Both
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
with a new race case for the framing error's clear and a reset-state check after each of its 32 reset trials;
coverage and mutants passing at both levels; constraints by mode; both levels routed to filled GDS with scan chains,
spares, decap, a repair stage and a fix stage on the routed wires, and signed off in full, DRC included; **the lane,
signed off (SIGNOFF PASS)**; at the top: IR drop on both rails (the strap offset of 4.82 um puts both rails' straps
in the channel between the lane rows, and a feed check at the floorplan guards it), DRC apart from the `tool:` row,
LVS, antennas (the repair on the global routes runs again, with every cell locked, and GRT-0232 is gone), slew, load
and fanout, clock slew, hold, `levels`, and the strict antenna deck (no ratio above 220); flat timing's reading (the flow's Liberty and sign-off's netlists, so that
the lanes read as in their own run, and no driver annotated in part); the hand-off views (`make views`).

Open, each with its figure in `signoff/pending` (sixth pass):

- Top setup: -0.552 ns on `scan_in[9]`, whose hold delay cell beside the pin drives 232 fF to the chain's first flop
  (the path's hold at the fast corner is +1.047 ns), and -0.175 ns on the scheduler's table read into `bc_data[0]`.
  The repair stage strengthens slow drivers on setup paths only before its hold repair and only in flow mode, and the
  fix stage's setup guard reads flow mode, whose worst endpoint is a `scan_en` path that no sign-off mode times; the
  next build needs both to read the sign-off modes. Flat timing fails on the same two paths.
- A `tool:` row: sign-off checks the kit's SRAM cells inside the lanes' GDS at the top while it leaves them out as
  black boxes wherever a level places them itself, and the kit's cell `RM_IHPSG13_1P_BLDRV` has a Metal1 pin 1 nm off
  the 5 nm grid in every SRAM of the kit (16,384 markers, tried again with signoff 1.6d). `scripts/pin_grid.py` stands
  in: no pin of the design lies off the grid.
- The top's full run says FAIL, not OPEN: five pending rows named failures that the run no longer found (antenna,
  load, clock slew, TopMetal2 notches, drop). The rows are gone, and a run of those checks alone
  (`build/signoff/hde_top_p6_rows`) passed all five (SIGNOFF PARTIAL).
- The metal-only ECO (the sticky overflow bit) is not built: the sixth pass's top lost three of the ECO's five hooks
  to the floorplan's dead-logic removal and tie repair. `1596bcc` keeps them and CI checks them on the placed top;
  the top must be built again before the ECO. The base-layer XOR (`scripts/base_xor.py`) and its cases are in CI.
- The lane's setup margin is thin (+0.0015 ns): the fix stage's rerouting took most of the 0.03 ns it aimed for.
- Keep-out at placement: global placement still leaves 4 cells in the keep-out and 82 over the macros; legalization
  moves cells by up to 278.7 um. Not changed.
- Mutant survivors: lost resets that no port can show, an inverted clock at one table register's gate that a table
  write reaches only between frames, reloads of unchanged values, and a shorter BIST settle time that the
  specification does not fix; each listed with its reason in `runs/sixth_pass.rst`.
- Specification: a framing error set in the first core cycle of the clear's register cycle is cleared by it; the
  interface now says so (`doc/interface.rst`).
- The locked limits time `tck` at 50 ns (20 MHz) in the shift mode, while the requirements shift scan at 25 MHz; chain
  9 holds the TAP's `tck` flops.
- The design holds about 142,300 cells without fill, decap and spares, against the plan's 80,000 instances: four
  lanes of about 32,100 logic cells and the top's 13,800.
- Not yet done: one `make signoff` from an empty build folder with every check passing, the ECO and release 1.0.

CI_STATUS
