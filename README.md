# KLAIPEDA-HDE hazard evaluator

KLAIPEDA-HDE scores candidate landing sites on the elevation map that a lander's descent lidar builds. The top level,
`hde_top`, takes the map on a 64-bit AXI4-Stream, adds a 4-bit residue check to every 12-bit sample and broadcasts
each stored word to four identical lane partitions, `hde_lane`. Each lane keeps a 64-row band of the map in four SRAMs
and, for every site, finds the pad heights for eight headings, fits the plane under the pads and measures the body
disc's clearance above it. Results leave on a 32-bit AXI4-Stream through two ping-pong SRAMs. Memory BIST over all
18 SRAMs and an IEEE 1149.1 TAP sit at the top. The design is in IHP SG13G2 at 115 MHz (8.696 ns) at the slow corner.

![hde_top routed](runs/eighth_pass_hde_top.png)

The picture shows the routed top of the eighth pass, whose netlist and DEF file the ninth pass rebuilt unchanged:
the four lanes (two of them mirrored) with the channels between them, the top's own logic in the south strip and the
east column, the keep-out in the north-east, and the two result bank SRAMs in the south-east corner.

**Both levels and the metal-only ECO are signed off at their targets, from one uninterrupted `make signoff`:
SIGNOFF PASS for `hde_lane` (29 checks), `hde_top` (30 checks) and the ECO configuration `hde_top_eco` (32 checks),
with `signoff/pending` empty and every own check passing (19 of 19), in the ninth pass.** That run started on a
clean clone of `ddbfed2` with an empty build folder and ran without a stop: both levels to filled GDS, the ECO on the
rebuilt top, the sign-off command on all three, the own checks and the views (`runs/ninth_pass.rst`). Global
placement at the top now ends with no cell in the keep-out, and the ECO's sign-off proves the order of a drop and a
clear that meet in one cycle; the databases equal the eighth and seventh passes', the latter the release 1.0 run's.
`signoff run --release` gives SIGNOFF PASS on all three databases (lane 29 checks, top 30, ECO 32). Since then the
ECO's bench reads the bit back in the second core cycle of each clear, fails when the clear wins over a drop in the
same core cycle, and the ECO was signed off again with it on the ninth pass's databases, SIGNOFF PASS with 32 checks
(`runs/eco_bench_race.rst`). The RTL is frozen at `c806e56`; one change since, with its reason, is named in
`doc/plan.rst` (RTL freeze).

## Targets

Figures come from the ninth pass (`runs/ninth_pass.rst`): one `make signoff NUM_CORES=8` on a clean clone of
`ddbfed2` from an empty build folder, with its sign-off runs in `build/signoff/hde_lane`, `build/signoff/hde_top` and
`build/signoff/hde_top_eco` of that folder and its own checks in `build/own_checks`. Every figure equals the eighth
and seventh passes'. Later commits change documents, the picture script and the sign-off record (`runs/signoff.csv`),
none of which the build reads, and the ECO's bench patch and sign-off configuration, whose sign-off ran again at
`2a06d08` on the ninth pass's databases (`runs/eco_bench_race.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | lane PASS (29 checks), top PASS (30 checks), ECO PASS (32 checks) | eighth pass, `scripts/signoff.sh` in `make signoff` |
| Release bars | `signoff run --release` passes | SIGNOFF PASS on all three: lane 29 checks, top 30, ECO 32 | eighth and ninth passes; the ECO again at `2a06d08` |
| Site cycles, interior site, 88-tile disc | at most 512 | 493 | bench `test=workload` |
| Setup slack, slow corner, lane | 0 at sign-off | +0.067 ns (recovery, `rst_n` into a bank read register); setup +0.113 ns (`capture_q[1]` into `check_fail`) | sign-off of the lane |
| Hold, lane | 0 at sign-off | +0.054 ns (fast corner, `bc_addr[8]`) | sign-off of the lane |
| Setup slack, slow corner, top | 0 at sign-off | +0.0080 ns (`u_map_rx.read_pointer_q[0]` into `u_scheduler.frame_q[2]`) | sign-off of the top |
| Hold, top | 0 at sign-off | +0.088 ns (fast corner, a map receiver scan input) | sign-off of the top |
| Flat timing across the hierarchy | met | passes in every mode and corner: setup +0.008 ns, hold +0.114 ns slow and +0.068 ns fast; across the lanes' edges +0.236 and +0.175 ns; no SPEF line unread, no driver annotated in part | `scripts/flat_timing.sh` |
| Lane cells (flow synthesis) | at most 34,000 synthesized (1.5 x would be 51,000) | 27,605 at synthesis; 32,137 logic cells routed, without fill, decap and spares | `size` passes |
| SRAM macros | 18 | 18 | floorplan check |
| Outline | lane at most 2,292,600 um2, top at most 11,446,300 um2 | 2,292,545 and 11,446,253 um2 | `goals` |
| Lane utilization, routed | 52% within one point | 52.74% | `scripts/check_layout.tcl` |
| Keep-out | a twentieth of the top, no cells, no Metal1-5 | passes (280 by 2,043.97 um, 5.00%) | `scripts/check_layout.tcl` |
| Keep-out at global placement | no cell in it | none: the stage moves the 31 cells that its spreading left over the edges (at most 41.8 um) just outside; largest legalization move 279.9 um (lane-output buffers over lane 2, to the channel) | `make check-placement-top` |
| Channels | at most 40 um, no functional logic | passes (38.40 and 37.80 um, no functional cells) | `scripts/check_layout.tcl` |
| Static IR drop, lane | 0.6% | VDD 0.113%, VSS 0.103% | sign-off of the lane |
| Static IR drop, top | 1.0% | VDD 0.795%, VSS 0.549%, with 238.47 mW (each lane at its own 53.00 mW) | sign-off of the top |
| Static IR drop, both levels | 2% at 1.25 x the workload | VDD 0.908% (0.795 + 0.113), 1.14% at 1.25 x; VSS 0.652%, 0.82% at 1.25 x | the two rows above |
| Lane DRC, LVS, antenna | clean | DRC passes every rule, density included; LVS passes; 0 antenna nets | sign-off of the lane |
| Top DRC, LVS, antenna | clean | DRC passes every rule, density included, with the signed-off lane as a black box; LVS passes; 0 antenna nets | sign-off of the top |
| Electrical (slew, load, fanout) | Liberty's limits | pass at both levels | sign-off |
| Clock slew | 150 ps | pass at both levels and on the ECO (lane 65 ps; top 125 ps at a spare flop; ECO 148.28 ps at `spare_17_flop0`) | sign-off `clocks` |
| Decap in every 50 um square | at least 3% of the cells | lane: 0 of 745 squares miss (worst 3.58%); top: 0 of 712 (worst 3.22%) | `scripts/check_layout.tcl` |
| Spare cells within 150 um | 2% of cell area | lane 2.40%, worst 121.8 um; top 7.38%, worst 115.1 um | `scripts/check_layout.tcl` |
| Supply taps | five a rail: two north, two south, one west | passes | `scripts/check_layout.tcl` |
| Scan shift through every chain | passes | lane (2 chains, 3,920 flops) and top (10 chains, 17,895 elements) pass on the final netlists | `scripts/scan_shift.py` |
| Four-state reset, top | no unknown control output | passes on the final netlist | `scripts/four_state.py` |
| Strict antenna deck, top | ratio at most 220 | passes: 16 items, 4 over 200 (worst 200.8), none above 220 | `scripts/strict_antenna.sh` |
| Pin grid | every pin on the 5 nm grid | passes | `scripts/pin_grid.py` |
| Metal-only overflow ECO | SIGNOFF PASS, base layers XOR-clean | SIGNOFF PASS (32 checks): no cell added, removed, resized or moved, base layers, pins, outline and TopMetal2 unchanged (`frozen`), the patched bench and MBIST/TAP on its netlist, `equiv` and `rtl` against the patched RTL, with a planted clear-wins order failing `rtl` and the bench (at `2a06d08`); setup +0.0123 ns, hold +0.084 ns (the bit's clear path); 182 nets rewired. XOR: no difference on any base layer, and the bad input (one Activ shape moved) fails | ECO sign-off, `scripts/base_xor.py` |
| MBIST and TAP on the final netlists | pass | pass at both levels and on the ECO | sign-off `gatesim` |
| Mutants caught, top | 85% of 30, 70% of 20 | 90% and 85%, passes | the top's sign-off |
| Mutants caught, lane | 85% of 30 | 26 of 30 (86.7%), passes | the lane's sign-off |
| Coverage | 90% lines and branches | passes at both levels | CI, and the sign-off runs |
| Hand-off views | built for both levels and the ECO | written for `hde_lane`, `hde_top` and `hde_top_eco` (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode, the ECO database) | `make views` |

## Using it

You need the machine's tools: OpenROAD with the ORFS flow at `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus, KLayout, the IHP SG13G2 kit at `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs, is:

    make ci

It runs `signoff` on the design files, the bench, coverage and the mutants, the ECO's patched copy and its bench,
both levels through placement, the early constraint checks, the floorplan and scan chain check, the keep-out check
on the top's global placement and its bad case, the top grid's feed check, the ECO hook check on the synthesized and
the placed top, the pin grid check's two cases and the base-layer XOR's cases. Its time is under Status.

`make signoff` builds both levels to filled GDS (`make lane`, `make top`), builds the metal-only ECO on the top's final
database (`make eco`: the patched RTL and bench from `eco/`, the patched RTL's synthesis, `flow/hde_top/eco_overflow.tcl`
on the routed top, its final report, GDS and fill), and then runs `scripts/signoff.sh`: the sign-off command on both
levels and on the ECO in full, and the project's own checks of what the command does not measure, each with its bad
inputs from `tests/cases/`: the layout targets (`scripts/check_layout.tcl`), the scan shift simulation through every
chain and the four-state reset simulation on the final netlists (`scripts/scan_shift.py`, `scripts/four_state.py`),
flat timing across the hierarchy (`scripts/flat_timing.sh`), the strict antenna deck at the top
(`scripts/strict_antenna.sh`), the fill tests (`scripts/test_fill_antenna.sh`), the pin grid at the top
(`scripts/pin_grid.py`) and the ECO's base-layer XOR against the frozen top (`scripts/base_xor.py`, with one Activ
shape moved as its bad input); then the hand-off views of both levels and the ECO (`make views`,
`doc/integration.rst`). It runs outside CI. Both levels run a repair stage on their routed wires (`flow/lib/eco.tcl`)
and then a fix stage that clears antenna, load and latch-enable clock slew misses as sign-off reads them, rerouting
only the nets it changes (`flow/lib/eco_fix.tcl`). Other targets: `make place-lane`, `make abstract-lane`,
`make place-top`, `make check-placement-top`, `make grt-top`, `make check-floorplan`, `make fill-lane`,
`make fill-top`, `make eco-src`, `make eco-synth`, `make eco-top`, `make fill-eco`. Build results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `hde_pkg.sv`, `common/` wrappers, `lane/`, `top/` |
| `model/` | the reference model that the bench uses as its scoreboard |
| `tb/` | the top-level bench and the project's SRAM models with their upset hook |
| `constraints/` | SDC for each level and mode (`func`, `shift`, `mbist`) |
| `eco/` | the metal-only ECO's patches to the RTL and the bench |
| `flow/` | the flow: shared scripts in `lib/`, and setup, floorplan, pins and grid for each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface, integration notes and the design review |
| `runs/` | the run table and the records of runs that decided something |
| `scripts/`, `tests/cases/` | CI scripts and the project's own checks with their bad inputs |

## Status

Closed: the specification and reference model; the full RTL at both levels, frozen at `c806e56` with one change
since, for a report (`doc/plan.rst`, RTL freeze); the bench, passing on the RTL and, from random starts, at gate level,
with a race case for the framing error's clear and a reset-state check after each of its 32 reset trials; coverage
and mutants at both levels; constraints by mode; both levels and the ECO rebuilt by one uninterrupted `make signoff`
from an empty build folder on a clean clone and signed off in the eighth pass (lane, top and ECO SIGNOFF PASS, every
own check passing), and again in the ninth pass from `ddbfed2`; the keep-out at global placement (no cell in it,
checked on the placed top); the top's grid, antenna repair on its global routes with the level's
congestion allowance, and the fix stage's clock buffer for latch enables; flat timing across the hierarchy; the strict
antenna deck; the metal-only ECO for `STATUS.res_overflow` (`eco/`, `flow/hde_top/eco_overflow.tcl`,
`signoff/hde_top_eco.toml`: SIGNOFF PASS, base layers XOR-clean), with the order of a drop and a clear in one
core cycle proved on its netlist and tested by its bench, which reads the bit in each clear's second core cycle and
fails when the clear wins; the hand-off views (`make views`, written for both levels and the ECO).

Release 1.0: the release bars passed on the seventh pass databases (`hde_lane` 29 checks, `hde_top` 30,
`hde_top_eco` 32). **Release 1.0 is commit `8be9a39`** (tag `v1.0`). The eighth pass then ran one uninterrupted
`make signoff` at `31e9ecf`, which differs from `8be9a39` only in the README and in `scripts/signoff.sh` running the
top's and the ECO's sign-off side by side; it gave the same databases and figures, and the release bars again
(`signoff run --release`: SIGNOFF PASS on all three, with 29, 30 and 32 checks). The ninth pass, at `ddbfed2`, adds
the keep-out's end of global placement and the ECO's clear-wins fault; it gave the same databases and figures, and
the release bars passed once more on all three (29, 30 and 32 checks). At `2a06d08` the ECO's bench and its
clear-wins fault changed; its sign-off ran again on the ninth pass's databases, SIGNOFF PASS with 32 checks, and its
release bars passed again (`--release`, SIGNOFF PASS, 32 checks) (`runs/eco_bench_race.rst`).

Open:

- Thin margins: top setup +0.0080 ns (lane +0.067 ns, top hold +0.088 ns). The top's fix stage ends at +0.008 ns
  at its own reading; the seventh pass's first top, whose fix stage did not yet buffer the lockup latch's enable and
  reroute its clock trunk net and 18 others, ended at +0.097 ns. After the ECO, the clock slew at `spare_17_flop0` is
  148.28 ps against 150 ps: the ECO took the bit's flop off that spare clock branch, and the router's new wiring of
  the branch is longer.
- Legalization at the top still moves seven lane-output buffers, which the repair after global placement puts over
  lane 2, by up to 279.9 um to the vertical channel (`make check-placement-top`, ninth pass). Not changed.
- The ECO's bench cannot tell when a drop falls, so it tests the order of a drop and a clear in one core cycle by
  count: of 400 reads in a clear's second core cycle, 11 find the bit set by a drop in the clear's first core cycle
  (0 when the clear wins). It would fail, although the order held, on a design whose drops never met a clear's first
  core cycle, and it does not see a drop in the first core cycle being cleared in the second; the `rtl` proof of the
  order stands beside it (`runs/eco_bench_race.rst`).
- The drop net's antenna gate area comes from the spare XOR's two inputs, whose output stays unconnected.
- Mutant survivors: lost resets that no port can show, an inverted clock at one table register's gate that a table
  write reaches only between frames, reloads of unchanged values, and a shorter BIST settle time that the
  specification does not fix; each listed with its reason in `runs/sixth_pass.rst`.
- Specification: a framing error, or after the ECO a dropped result, in the first core cycle of the clear's register
  cycle is cleared by it; the interface says so (`doc/interface.rst`).
- The locked limits time `tck` at 50 ns (20 MHz) in the shift mode, while the requirements shift scan at 25 MHz; chain
  9 holds the TAP's `tck` flops.
- The design holds about 142,300 cells without fill, decap and spares, against the plan's 80,000 instances: four
  lanes of about 32,100 logic cells and the top's 13,700.
- The ninth pass's sign-off runs compared the lane against the sixth pass's recorded figures, within tolerance; a
  recording run on the eighth pass's lane (SIGNOFF PASS, 29 checks) has since renewed them in `runs/signoff.csv`.

CI passed on a clean clone of `cfa5971`, 24 of 24 steps, in about 16 minutes with an empty HOME; the commit after
it changes this line only.
