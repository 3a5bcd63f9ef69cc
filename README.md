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

**Release 1.0 (`8be9a39`, tag `v1.0`) is signed off at its targets: SIGNOFF PASS for `hde_lane` (29 checks),
`hde_top` (30 checks) and the ECO configuration `hde_top_eco` (32 checks), with every own check passing, from one
uninterrupted `make signoff` (ninth pass, `runs/ninth_pass.rst`). Release 1.1 is not signed off yet.** A reading of
release 1.0 against the requirements found three faults: the map pins stood on the south edge, 3 mm from the map
builder that the requirements put by the west edge; scan shift timed `tck` at 50 ns, not at the tester's 25 MHz, and
kept the exceptions between `tck` and `clk` in shift; and a set of a write-one-to-clear bit in the first core cycle of
its clearing write's register cycle was cleared again. Release 1.1's RTL, bench, constraints, floorplan and documents
have landed on main: the map pins on the west edge with an input stage and four relay stages to the receiver beside
the scheduler, one-core-cycle clears, and all three clocks at 40 ns as one group in shift. Its candidate build of
`faf712b` (`runs/release11_candidate.rst`, release 1.0's lane, the top from its repair stage on the routes of
`9b0a67b`'s candidate) gave SIGNOFF PASS for `hde_lane` (28 checks), `hde_top` (30) and `hde_top_eco` (31), and the
strict antenna deck passed on its top; its figures are recorded in `runs/signoff.csv`. Since then the top's RTL has
been mended for four faults and the BIST enables for a fifth (lanes included), so that candidate no longer stands for
main, and release 1.1 is to be laid out again from the mended RTL. A candidate of the mended RTL
(`runs/release11_inputs.rst`, flow at `885306c` and `4adcdf2`) gave SIGNOFF PASS for `hde_lane`, `hde_top` and
`hde_top_eco`; it is not a release run, and its release run is open. The figures below are release 1.0's.

## Targets

These are release 1.0's figures, which release 1.1 does not have yet. They come from the ninth pass
(`runs/ninth_pass.rst`): one `make signoff NUM_CORES=8` on a clean clone of
`ddbfed2` from an empty build folder, with its sign-off runs in `build/signoff/hde_lane`, `build/signoff/hde_top` and
`build/signoff/hde_top_eco` of that folder and its own checks in `build/own_checks`. Every figure equals the eighth
and seventh passes'. The ECO's sign-off ran again at `2a06d08` on the ninth pass's databases with a new bench
(`runs/eco_bench_race.rst`). Commits after `98178d1` belong to release 1.1 and change the design: no row below
comes from them.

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

It runs `signoff` on the design files, the bench, coverage and the mutants of both levels (the lane's beside the
top's, on cores of their own), the ECO's patched copy and its bench,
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
`make place-top`, `make report-relay-top` (each map relay hop's slack on the placed top), `make check-placement-top`, `make grt-top`, `make check-floorplan`, `make fill-lane`,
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

Closed for release 1.0: the specification and reference model; the full RTL at both levels; the bench, passing on
the RTL and, from random starts, at gate level; coverage and mutants at both levels; constraints by mode; both levels
and the ECO rebuilt by one uninterrupted `make signoff` from an empty build folder on a clean clone and signed off in
the eighth and ninth passes (lane, top and ECO SIGNOFF PASS, every own check passing); the keep-out at global
placement; the top's grid and antenna repair; flat timing across the hierarchy; the strict antenna deck; the
metal-only ECO for `STATUS.res_overflow` (SIGNOFF PASS, base layers XOR-clean); the hand-off views.

Release 1.0: the release bars passed on the seventh pass databases (`hde_lane` 29 checks, `hde_top` 30,
`hde_top_eco` 32). **Release 1.0 is commit `8be9a39`** (tag `v1.0`). The eighth and ninth passes rebuilt it with the
same databases and figures, and the release bars passed again on all three (`runs/ninth_pass.rst`).

Release 1.1, landed on main:

- RTL: `hde_map_input` at the west pins (pin registers, residue encoders, the register that drives `s_map_tready`),
  four `hde_map_relay` stages with registered readies, and `hde_map_rx` (FIFO, counters, framing checks) beside the
  scheduler; the stages reset with the receiver and the BIST hold, ahead of the `test_mode` bypass. `STATUS`'s
  write-one-to-clear bits clear in the first core cycle of the write's register cycle only, from `status_clear_pulse`,
  which the ECO's `res_overflow` takes as well.
- Bench: the relay's flow control against the model (13 beats into an empty block before a held write slot stops
  it, every taken beat written once into every lane), each reset and BIST with beats in the relay, and the sticky
  bit's race classed by the core cycle of each set. A patch that restores the two-cycle clear fails the bench (a
  `[[fault]]` of the top) and the ECO's `rtl` proof; the ECO's bench reads again after each first-cycle drop. Base and
  ECO benches pass, 17 of 17 items each; coverage and mutants pass.
- Constraints: in `shift` all three clocks at 40 ns as one group, the `tck` exceptions in `func` and `mbist` only, the
  TAP's ports on the project's own 10 ns in `shift`, and the flow repairing `tck`-to-`clk` hold as `shift` times it.
  The scan shift check walks every chain link and fails on a change of clock without a lockup latch, with a bad case
  for that and one for the BIST hold bypassing `test_mode` on the map stages.
- Floorplan: the map pins on the west edge within the south strip on Metal3, each stage in a region of its own
  (relay 3 in the west half of the gap beside the result banks, with decap held in its rows, and the rest of the gap
  kept free of cells), the floorplan check and its bad top case (pins on the south edge, a stage moved), and a second
  return buffer at the head of the vertical channel, so that no repair buffer stands over lane 2 at placement.

Also landed for release 1.1 since its first routed top (`runs/release11_ports.rst`): the top reserves 5% of Metal4
and none of TopMetal1 for global routing, so that nets between the strip and the east column no longer go round both
channels (`936e7bc`; on one clock-tree database 105 overflow became none); `scan_out`'s setup is timed in `shift`
only (`137dc96`); the fix stage repairs the functional outputs' hold 0.10 ns beyond their budget and holds both floors
at 0; the clock balance estimates clock wires at the mean of Metal3 to Metal5 (`82ac798`); and `make signoff` runs the
own checks that read whole GDS files after the sign-off runs (`a2b50cf`).

Landed since (`runs/release11_candidate.rst`): the repair and fix stages give a lane input pin, or a gate that a lane
output drives, its diode again when a repair has split its net (`9b0a67b`; the strict antenna deck's 440.3 on lane
1's reset input came from a fanout buffer that left the diodes on the driver's side); the top's detailed routing
leaves antennas to the repair stage, since on `82ac798`'s top the first of its own antenna rounds did not end
(`9b0a67b`); the lane's flow writes the gate area behind each of
its input pins beside its views, and the top's repair and fix stages give it to the lane's master, so that their
antenna checks count the gates inside the lanes (`6b25c99`); and their diodes for a lane pin go at the pin
(`faf712b`).

The top's flow since that candidate: global routing reserves 30% of Metal2 at the top instead of the kit's 55%, so
that the foot of the gap between lane 3 and the result banks no longer overflows and no net goes round both channels
(`1ab2229`; on one clock-tree database 42 nets over 1.5 times their spread became 3, and -7.748 ns became -0.322 ns),
and the top's repair stage routes only the nets it changes, keeping the others' wires (`ECO_ROUTE=changed`,
`1ab2229`, `396b922`; routing every net again had sent untouched nets onto routes up to 4.9 times as long).

Mended on main after that candidate, in RTL, bench and documents (no layout of them is signed off yet):

- Table forward (`6fed8d3`): a table or limits write during a frame's forward waits for its end, and a register reset
  during a forward restarts it from its first entry, so each frame is scored on one whole table set.
- Register reset (`f989d79`): the register reset is the AXI4-Lite interface's reset and clears the channels, so a
  transfer that has not been answered when it acts is lost. The core reset alone leaves the channels, and a transfer
  accepted before the readies fall completes.
- BIST hold (`6fed8d3`): the core reset does not clear the `mbist_en` synchronizer, so `s_map_tready` stays low through
  `rst_n` while `mbist_en` is 1.
- BIST status (`6fed8d3`): `rst_n` does not clear the fail flags, and a run that follows a finished one clears them
  only once the TAP's synchronized done, brought back into `clk`, has fallen.
- BIST enables (`6e9e43f`, top and lanes): when a core reset stops a run in mid-March, each SRAM's `A_BIST_EN` falls
  three cycles after its BIST enables, as the two-cycle enable rule requires. This is the lanes' only RTL change in
  release 1.1.
- Bench: `table_forward`, `register_reset_transfer`, `reset_alone_handshake`, `bist_reset_hold` and
  `bist_status_reset`, each failing on the RTL before its mend and passing after it. They share runs with earlier
  tests, since the design check allows 12 bench runs.
- Four-state reset check: at the top it runs the resets together and, from power-up, `rst_n` and `reg_rst_n` each
  alone in both orders. On the routed netlist of the RTL before `f989d79` both orders left the AXI4-Lite readies and
  valids unknown; on the mended top's repaired netlist all three passed (`runs/release11_reserve.rst`).
- The ECO's RTL patch makes the same change on the mended register block. The new synchronizer's crossing and the
  fail flags' reason stand in the sign-off configurations.
- Documents: the specification, interface and integration notes give the mends, when the readies fall and what
  becomes of a transfer over each reset, the largest disc at two headings per pass (92 tiles), and the other
  corrections of the specification and interface.

Open:

- Release 1.1 is not signed off. Its release run (one uninterrupted `make signoff NUM_CORES=8 SIGNOFF_RELEASE=1` on a
  clean clone from an empty build folder), views and run record are open. In the builds of
  `runs/release11_reserve.rst`, each beside other runs on the same cores, the lane took 2 h 29 min from an empty folder
  and the top 1 h 34 min to the end of detailed routing and 50 min more for its repair stage, so a whole `make signoff`
  with the sign-off runs and views takes about 6 to 7 hours.
- The lane (`3a1efc2`, `9ab7f9d`) rebuilds exactly: a clean build of `a66f1e8`'s lane gave the same databases,
  netlist, DEF and abstract as the lane of `runs/release11_rebuild.rst`, and a GDS with the same shapes and instances
  (`runs/release11_reserve.rst`). On that lane the function checks and the 22 sign-off checks that need no filled
  GDS passed (+0.0907 ns setup, +0.0378 ns hold); `drc`, `lvs`, `rebuilt`, `levels`, `faults` and `record` were not
  run on it.
- The top with relay stage 0's check bits clocked 0.6 ns later (`b781e9d`) and the fix stage's diode pairs for
  antenna pins that a diode at the cell did not mend (`bf069a3`) was laid out to filled GDS with its ECO and signed
  off (`runs/release11_skew.rst`): the residue path closed, `hde_lane` was SIGNOFF PASS, and `hde_top` and
  `hde_top_eco` failed on the input stage's port budget and skew and on one crossing entry. Its own checks then
  failed the strict antenna deck (a gate inside lane bank 2's SRAM at 246.7, above 220) and flat timing (-0.859 ns
  on `scan_in` paths that the top's exception covers but that flat timing did not see as excepted).
  `runs/release11_inputs.rst` gives the mends and the candidate built on them: the crossing entry (`13cc6fa`), the
  flat check's exception set through the lanes' pins (`185bd58`), the repair stage's constraints read afresh and the
  input stage brought to the mean clock arrival by delay cells in front of the relay tree's root (`dd286d7`,
  `885306c`, `cb1d7b1`), and the lane's diodes at SRAM inputs whose nets climb above Metal3 (`4adcdf2`). On that
  candidate: `hde_lane` SIGNOFF PASS (29 checks, +0.0745 ns setup, +0.0339 ns hold), the strict antenna deck passing
  with no item over 200; `hde_top` SIGNOFF PASS (31 checks, +0.0768 ns setup, +0.0624 ns hold, the input stage's
  port skew 0.180 ns) and `hde_top_eco` SIGNOFF PASS (32 checks); flat timing, the base-layer XOR and every other own
  check passing except the layout check at the top (below). `runs/signoff.csv` holds that candidate's figures. It
  is not a release run.
- The candidate's top is built from the skew record's detailed routes, which were placed and routed on the previous
  lane's views; a clean build places and routes the top on the new lane's views, whose Liberty differs by up to
  0.02 ns. Its two relay delay cells lie in the vertical channel under names that the layout check does not count
  as repeaters (the check failed on them); `cb1d7b1` names them as a balance chain, and the candidate's database with
  them renamed passes the check. The release run is the first build of these changes from an empty folder.
- With `ECO_ROUTE=changed` the repair stage takes one pass (`175ecfe`): a second pass that kept wires started its
  detailed routing from 2,726 mm of wire where the first had left 1,846 mm and did not converge.
- On `faf712b`'s candidate the own checks ran in `scripts/signoff.sh`'s order: the strict antenna deck (in both
  runs), the pin grid, the base-layer XOR and the earlier checks passed. Flat timing and `make views` had not ended
  when this landed; `9b0a67b`'s candidate passed both (flat timing +0.070 ns setup, +0.068 ns hold).
- The edge-diode pass of the fix stage adds 23 to 25 diodes in each of its rounds, 71 on the candidate, since it
  measures a new diode's distance before legalization moves it more than 20 um from its pin.
- The east lanes' scan outputs no longer need the fix of `137dc96`, since their routes are short again, but it stays:
  the ports carry data only in shift.
- `make signoff` as a whole, with its new order of own checks, has not run end to end; its `scripts/signoff.sh` and
  `make views` ran in full on `9b0a67b`'s candidate.
- The shift mode's one miss on release 1.0's top, the BIST enable's synchronizer (-3.879 ns hold slow, -1.784 ns
  fast), is left to the flow's hold repair; on both candidates `shift` met hold at both corners.
- The scan check's bad case for the BIST hold ran on `9b0a67b`'s candidate, failing as planted, within the scan
  shift check's bad inputs; it has not run on a released release 1.1 netlist.
- The ECO's bench sees a two-cycle clear only when a drop falls in a clear's first core cycle, a few times a run; the
  `rtl` proof stands beside it.
- Release 1.0's open items stand for it: top setup +0.0080 ns; the ECO's clock slew of 148.28 ps against 150 ps at
  `spare_17_flop0`; the drop net's antenna gate area from the spare XOR's two inputs.
- Mutant survivors, each listed with its reason in `runs/sixth_pass.rst`; the bench's latest run leaves six, all
  outside the map path.
- CI misses the 20-minute aim (2,624 s for `a66f1e8`): the lane's bench, coverage and mutants run in CI beside the
  top's, and the function checks are the longest step.
- The design holds about 142,300 cells without fill, decap and spares, against the plan's 80,000 instances: four
  lanes of about 32,100 logic cells and the top's 13,700 (release 1.0).

CI does not meet the requirements' aim of 20 minutes. On the cores that CI is given, the landing of `a66f1e8` took
2,624 s. The function checks take longest: the lane's bench, coverage and mutants, which run in CI beside the
top's, and the top's, which took 2,066 s of the run below. CI (`.ci/run`) passed on a clean clone of `a011fa5`, 24 of 24 steps, in 3,540 s with an empty HOME, on 15 otherwise
idle cores; its function checks run one compile at a time, so more cores did not shorten it. The commits after it
change the run records, this file, the specification, the sign-off configurations' crossing entry, the top's clock
balance (`b781e9d`) and repair stage (`dd286d7` to `cb1d7b1`), the fix stage (`bf069a3`, `4adcdf2`), the flat
timing check and a comment of the layout check; CI runs none of the flow's stages after placement, and CI has not
run on these commits here.