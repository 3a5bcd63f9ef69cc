# KLAIPEDA-HDE hazard evaluator

KLAIPEDA-HDE scores candidate landing sites on the elevation map that a lander's descent lidar builds. The top level,
`hde_top`, takes the map on a 64-bit AXI4-Stream, adds a 4-bit residue check to every 12-bit sample and broadcasts
each stored word to four identical lane partitions, `hde_lane`. Each lane keeps a 64-row band of the map in four SRAMs
and, for every site, finds the pad heights for eight headings, fits the plane under the pads and measures the body
disc's clearance above it. Results leave on a 32-bit AXI4-Stream through two ping-pong SRAMs. Memory BIST over all
18 SRAMs and an IEEE 1149.1 TAP sit at the top. The design is in IHP SG13G2 at 115 MHz (8.696 ns) at the slow corner.

![hde_lane routed](runs/fourth_pass_hde_lane.png)

The picture shows the routed lane of the fourth pass: the four map band SRAMs in the west column, each over its
pin channel with its capture and address registers, the datapath in the east, and the pins on the south edge near
the south-east corner.

**The design is not signed off.** Both levels are routed to filled GDS and the sign-off command has run on both in
full, DRC included; the misses stand in `signoff/pending` with their figures, and `runs/fourth_pass.rst` records the
runs. The RTL is frozen at `c806e56`; one change since, with its reason, is named in `doc/plan.rst` (RTL freeze).

## Targets

Figures come from the fourth pass (`runs/fourth_pass.rst`): both levels rebuilt from an empty build folder with
`make top` from `84b5b7f` (repair stage of `d68d866`), signed off in full with the constraints of `ef28535`
(`build/signoff/hde_lane_p4`, `build/signoff/hde_top_p4`), and the own checks on those databases (`OWN_ONLY=1
scripts/signoff.sh`). CI passed on a clean clone of `cec6170` (21 minutes, beside the strict antenna run), the last commit that changed a script.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Site cycles, interior site, 88-tile disc | at most 512 | 493 | bench `test=workload` |
| Setup slack, slow corner, lane | 0 at sign-off | +0.020 ns | sign-off of the lane, fourth pass |
| Hold, lane | 0 at sign-off | +0.027 ns | sign-off of the lane, fourth pass |
| Setup slack, slow corner, top | 0 at sign-off | -0.430 ns in `func` (4 endpoints, the scheduler's table index), -0.023 ns in `mbist` (1) | sign-off of the top, fourth pass |
| Hold, top | 0 at sign-off | -0.013 ns at the slow corner (2 endpoints, lane 3's results into the result buffer) | sign-off of the top, fourth pass |
| Flat timing across the hierarchy | met | FAIL: setup -0.541 ns, hold -0.270 ns (slow, a removal check at the BIST enable synchronizer) and -0.061 ns (fast); across the lanes' edges +0.057 ns slow, +0.039 ns fast; 122 drivers annotated in part | `scripts/flat_timing.sh`, fourth pass |
| Lane cells (flow synthesis) | at most 34,000 synthesized (1.5 x would be 51,000) | 27,605 at synthesis; 32,119 logic cells routed, without fill, decap and spares | `size` passes |
| SRAM macros | 18 | 18 | floorplan check |
| Lane utilization, routed | 52% within one point | 52.74% | `scripts/check_layout.tcl`, fourth pass |
| Keep-out | a twentieth of the top, no cells, no Metal1-5 | passes | `scripts/check_layout.tcl`, fourth pass |
| Channels | at most 40 um, no functional logic | passes | `scripts/check_layout.tcl`, fourth pass |
| Static IR drop, lane | 0.6% | passes | sign-off of the lane, fourth pass |
| Static IR drop, top | 1.0% | passes: VDD 0.77% (9.26 mV), VSS 0.55%, with 238.25 mW (the lanes at 53.02 mW each) | sign-off of the top, fourth pass |
| Lane DRC, LVS, antenna | clean | LVS and routing pass; DRC fails only TopMetal2 density (TM2.c); antenna: 6 nets, worst 466.7 | sign-off of the lane, fourth pass |
| Top DRC, LVS, antenna | clean | DRC: 17,803 markers (1,415 fill-to-metal spacing where top wires cross the lanes' margins, 4 TopMetal2 notches at the VDD west spine, 16,384 off-grid pin markers in one kit SRAM cell inside lane 1); LVS passes but for the lane's own clean run; antenna: 29 nets, worst 722.0 | sign-off of the top, fourth pass |
| Fill density | the kit's deck | lane: every rule but TopMetal2 passes; top: every density rule passes | sign-off, `drc` |
| Electrical (slew, load, fanout) | Liberty's limits | lane: one flop output at 307.1 fF against 300; top: `test_mode`'s net, slew up to 5.467 ns against 2.507 | sign-off, fourth pass |
| Decap in every 50 um square | at least 3% of the cells | lane: 0 of 745 squares miss; top: 1 of 712 (2.72%) | `scripts/check_layout.tcl`, fourth pass |
| Spare cells within 150 um | 2% of cell area | lane 2.40%; top 7.50%, worst 115.1 um | `scripts/check_layout.tcl`, fourth pass |
| Supply taps | five a rail: two north, two south, one west | passes | `scripts/check_layout.tcl`, fourth pass |
| Scan shift through every chain | passes | lane (2 chains, 3,920 flops) and top (10 chains, 17,893 flops) pass on the final netlists | `scripts/scan_shift.py`, fourth pass |
| Four-state reset, top | no unknown control output | passes on the final netlist | `scripts/four_state.py`, fourth pass |
| Strict antenna deck, top | ratio at most 220 | 100 gates and rules over 200, 68 above 220, worst 722.9 on Metal5 near (3815, 1197) in the east column; the third pass's 3374.4 at a lane 0 input is gone | `scripts/strict_antenna.sh`, fourth pass |
| Metal-only overflow ECO | XOR-clean base layers | not run | open |
| MBIST and TAP on the final netlist | pass | passes at both levels | sign-off `gatesim`, fourth pass |
| Mutants caught, top | 85% of 30, 70% of 20 | passes | the top's sign-off, fourth pass |
| Mutants caught, lane | 85% of 30 | 26 of 30 (86.7%), passes | the lane's sign-off, fourth pass |
| Coverage | 90% lines and branches | passes at both levels | CI, and both sign-off runs |

## Using it

You need the machine's tools: OpenROAD with the ORFS flow at `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus, KLayout, the IHP SG13G2 kit at `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs, is:

    make ci

It runs `signoff` on the design files, the bench, coverage and the mutants, both levels through placement, the early
constraint checks, the floorplan and scan chain check and the ECO hook check. It took 26 minutes on 15 cores at commit
`1e5747e`, run at low priority beside two sign-off runs.

`make signoff` builds both levels to filled GDS (`make lane`, `make top`) and then runs `scripts/signoff.sh`: the
sign-off command on both levels in full, and the project's own checks of what the command does not measure, each
with its bad inputs from `tests/cases/`: the layout targets (`scripts/check_layout.tcl`), the scan shift simulation
through every chain and the four-state reset simulation on the final netlists (`scripts/scan_shift.py`,
`scripts/four_state.py`), flat timing across the hierarchy (`scripts/flat_timing.sh`) and the strict antenna deck at
the top (`scripts/strict_antenna.sh`). It runs outside CI. `make lane` runs the lane's repair stage on its routed
wires (`flow/lib/eco.tcl`, two rounds). Other targets: `make place-lane`, `make abstract-lane`, `make place-top`,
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
since, for a report (`doc/plan.rst`, RTL freeze); the twelve-run bench, passing on the RTL and, from random starts,
at gate level; coverage passing at both levels; mutants passing at both levels (lane 26 of 30, 86.7%); constraints by
mode; both levels rebuilt from an empty build folder to filled GDS with scan chains, spares, decap and the repair
stage on the routed wires, and signed off in full, DRC included, with their misses listed; the lane's timing (setup
+0.020 ns, hold +0.027 ns) and its SRAM pins; the top's `scan_in` paths into the lanes (a false path in `func` and
`mbist`, proved by `scripts/check_scan_in.tcl`); the top's load misses, global routing overflow, supply taps and the
fill over the lanes' edges; the density windows around the keep-out (R9); the scan shift simulation on both final
netlists.

Open, each with its figure in `signoff/pending` (fourth pass):

- Lane: 6 antenna nets (worst 466.7); TopMetal2 density, since the plan leaves TopMetal2 to the top's straps while
  the lane's limits ask the kit's density rules of the lane's own GDS; one flop output at 307.1 fF against 300 fF.
- Top: setup -0.430 ns on the scheduler's table index in `func`, hold -0.013 ns on lane 3's results into the result
  buffer; 29 antenna nets (worst 722.0); `test_mode`'s unbuffered net (5.467 ns of slew), whose repair
  (`ECO_FREE_PORTS`) the build did not run, since make had read the Makefile before it; DRC: 1,415 fill-to-metal spacing markers where top wires cross the lanes' margins, 4 TopMetal2 notches where the grid's straps stop 0.2 um short of the VDD west spine (bridged in `d3cf3b0`, not rebuilt), and off-grid pin markers in one kit SRAM cell inside lane 1; one decap square at 2.72%; LVS and levels wait for a clean lane.
- The top's full run measured its power and drop before the lane's own run had ended, so without the lanes' power
  (26.2 mW, VDD 0.39%); run again alone once the lane's run had ended, power is 238.25 mW and the drop VDD 0.77%, VSS 0.55%, both passing. `runs/signoff.csv` holds the full run's 26.15 mW.
- Flat timing fails: setup -0.541 ns, hold -0.270 ns at the slow corner on a removal check at the BIST enable's
  synchronizer and -0.061 ns at the fast corner, and 122 drivers with parasitics in part (R15 open).
- The strict antenna deck at the top: 68 items above 220 (worst 722.9 on Metal5; sign-off's worst antenna net reads
  721.95 on Metal5).
- Mutant survivors: lost resets that no port can show, and an inverted clock at one table register's gate, which a
  table write reaches only between sites; they are listed, not tested.
- The design holds about 140,600 cells without fill, decap and spares, against the plan's 80,000 instances: four
  lanes of about 32,000 logic cells and the top's 13,000.
