# KLAIPEDA-HDE hazard evaluator

KLAIPEDA-HDE scores candidate landing sites on the elevation map that a lander's descent lidar builds. The top level,
`hde_top`, takes the map on a 64-bit AXI4-Stream, adds a 4-bit residue check to every 12-bit sample and broadcasts
each stored word to four identical lane partitions, `hde_lane`. Each lane keeps a 64-row band of the map in four SRAMs
and, for every site, finds the pad heights for eight headings, fits the plane under the pads and measures the body
disc's clearance above it. Results leave on a 32-bit AXI4-Stream through two ping-pong SRAMs. Memory BIST over all
18 SRAMs and an IEEE 1149.1 TAP sit at the top. The design is in IHP SG13G2 at 115 MHz (8.696 ns) at the slow corner.

![hde_lane routed](runs/fourth_pass_hde_lane.png)

The picture shows the routed lane of the fourth pass, the database that the fifth pass signed off with new fill: the four map band SRAMs in the west column, each over its
pin channel with its capture and address registers, the datapath in the east, and the pins on the south edge near
the south-east corner.

**The design is not signed off.** Both levels are routed to filled GDS and the sign-off command has run on both in
full, DRC included; the misses stand in `signoff/pending` with their figures, and `runs/fifth_pass.rst` records the
runs. The RTL is frozen at `c806e56`; one change since, with its reason, is named in `doc/plan.rst` (RTL freeze).

## Targets

Figures come from the fifth pass (`runs/fifth_pass.rst`): the lane's database of the fourth pass with new fill, and
the top rebuilt from synthesis with `make -o lane top` from `bebeef6`, its repair stage run again at `e7fc87f`;
both signed off in full (`build/signoff/hde_lane_p5`, `build/signoff/hde_top_p5`), and the own checks on those
databases (`OWN_ONLY=1 scripts/signoff.sh`). Commits after `e7fc87f` change a constraint that is not yet built
(`34eb100`) and the records. CI: see Status.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Site cycles, interior site, 88-tile disc | at most 512 | 493 | bench `test=workload` |
| Setup slack, slow corner, lane | 0 at sign-off | +0.020 ns | sign-off of the lane, fifth pass |
| Hold, lane | 0 at sign-off | +0.027 ns | sign-off of the lane, fifth pass |
| Setup slack, slow corner, top | 0 at sign-off | -0.199 ns in `func` and `mbist` (17 endpoints, `m_res_tready` into the result buffer, behind two hold delay cells) | sign-off of the top, fifth pass |
| Hold, top | 0 at sign-off | +0.130 ns | sign-off of the top, fifth pass |
| Flat timing across the hierarchy | met | FAIL: setup -0.309 ns inside each lane (the residue check, +0.020 ns in the lane's own run); hold met, +0.132 ns slow, +0.008 ns fast; across the lanes' edges +0.223 and +0.082 ns; 108 drivers annotated in part | `scripts/flat_timing.sh`, fifth pass |
| Lane cells (flow synthesis) | at most 34,000 synthesized (1.5 x would be 51,000) | 27,605 at synthesis; 32,119 logic cells routed, without fill, decap and spares | `size` passes |
| SRAM macros | 18 | 18 | floorplan check |
| Lane utilization, routed | 52% within one point | 52.74% | `scripts/check_layout.tcl`, fifth pass |
| Keep-out | a twentieth of the top, no cells, no Metal1-5 | passes | `scripts/check_layout.tcl`, fifth pass |
| Channels | at most 40 um, no functional logic | passes | `scripts/check_layout.tcl`, fifth pass |
| Static IR drop, lane | 0.6% | passes | sign-off of the lane, fifth pass |
| Static IR drop, top | 1.0% | FAIL: VSS 2.07% (24.9 mV) in the channel between the lane rows, VDD 0.78%, with 238.27 mW (the lanes at 53.02 mW each) | sign-off of the top, fifth pass |
| Lane DRC, LVS, antenna | clean | DRC passes every rule, TopMetal2 density included; LVS passes; antenna: 6 nets, worst 466.7 | sign-off of the lane, fifth pass |
| Top DRC, LVS, antenna | clean | DRC: 16,401 markers, 16,384 of them the kit's SRAM pin off the grid inside the lanes (a `tool:` row; `scripts/pin_grid.py` passes), 12 TopMetal2 notches and 5 fill spacing markers at the north edge; LVS passes (run again after the lane's run on the same lane GDS); antenna: 18 nets | sign-off of the top, fifth pass |
| Fill density | the kit's deck | every density rule passes at both levels (lane TopMetal2 29.03%) | sign-off, `drc`, fifth pass |
| Electrical (slew, load, fanout) | Liberty's limits | lane: one flop output at 307.1 fF against 300; top: one net at 2.731 ns against 2.507 (5 pins) | sign-off, fifth pass |
| Clock slew | 150 ps | lane passes; top: one spare flop at 217 ps | sign-off `clocks`, fifth pass |
| Decap in every 50 um square | at least 3% of the cells | lane: 0 of 745 squares miss; top: 0 of 712 (worst 3.26%) | `scripts/check_layout.tcl`, fifth pass |
| Spare cells within 150 um | 2% of cell area | lane 2.40%; top 7.35%, worst 115.1 um | `scripts/check_layout.tcl`, fifth pass |
| Supply taps | five a rail: two north, two south, one west | passes | `scripts/check_layout.tcl`, fifth pass |
| Scan shift through every chain | passes | lane (2 chains, 3,920 flops) and top (10 chains, 17,893 flops) pass on the final netlists | `scripts/scan_shift.py`, fifth pass |
| Four-state reset, top | no unknown control output | passes on the final netlist | `scripts/four_state.py`, fifth pass |
| Strict antenna deck, top | ratio at most 220 | 62 gates and rules over 200, 50 above 220, worst 489.0 on Metal3 near (404, 650) | `scripts/strict_antenna.sh`, fifth pass |
| Metal-only overflow ECO | XOR-clean base layers | not run | open |
| MBIST and TAP on the final netlist | pass | passes at both levels | sign-off `gatesim`, fifth pass |
| Mutants caught, top | 85% of 30, 70% of 20 | passes | the top's sign-off, fifth pass |
| Mutants caught, lane | 85% of 30 | 26 of 30 (86.7%), passes | the lane's sign-off, fifth pass |
| Coverage | 90% lines and branches | passes at both levels | CI, and both sign-off runs |

## Using it

You need the machine's tools: OpenROAD with the ORFS flow at `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus, KLayout, the IHP SG13G2 kit at `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs, is:

    make ci

It runs `signoff` on the design files, the bench, coverage and the mutants, both levels through placement, the early
constraint checks, the floorplan and scan chain check, the ECO hook check and the pin grid check's two cases. Its
time is under Status.

`make signoff` builds both levels to filled GDS (`make lane`, `make top`) and then runs `scripts/signoff.sh`: the
sign-off command on both levels in full, and the project's own checks of what the command does not measure, each
with its bad inputs from `tests/cases/`: the layout targets (`scripts/check_layout.tcl`), the scan shift simulation
through every chain and the four-state reset simulation on the final netlists (`scripts/scan_shift.py`,
`scripts/four_state.py`), flat timing across the hierarchy (`scripts/flat_timing.sh`), the strict antenna deck at
the top (`scripts/strict_antenna.sh`), the fill tests (`scripts/test_fill_antenna.sh`) and the pin grid at the top
(`scripts/pin_grid.py`). It runs outside CI. `make lane` runs the lane's repair stage on its routed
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
mode; both levels routed to filled GDS with scan chains, spares, decap and the repair stage on the routed wires, and
signed off in full, DRC included, with their misses listed; fill density at both levels, the lane's TopMetal2
included (its fill lies under the top's straps at all four lanes, checked by the top's fill); decap in every square
and spares at both levels; the lane's timing (setup +0.020 ns, hold +0.027 ns); the top's hold (+0.130 ns) and its
scheduler paths; the fill over the lanes' margins; the top's `test_mode` net; flat hold across the hierarchy (R15's
paths); the scan shift and four-state simulations on the final netlists.

Open, each with its figure in `signoff/pending` (fifth pass):

- Lane: 6 antenna nets (worst 466.7); one flop output at 307.1 fF against 300 fF. The lane's run is therefore OPEN,
  not PASS, and the top's `levels` stays open; the top's LVS now passes, the lane included.
- Top: setup -0.199 ns on `m_res_tready`, behind two hold delay cells that the flow SDC's new hold margin put there
  (`34eb100` takes that input out of the margin; not yet built); 18 antenna nets; one net at 2.731 ns of slew; one
  spare flop's clock pin at 217 ps, on a net that the repair stage's clock buffers for the other flops lengthened;
  12 TopMetal2 notches and 5 fill spacing markers at the north edge, where the new strap offset leaves the top strap
  1.3 um short of the spines' heads; VSS drop 2.07% against 1.0% in the channel between the lane rows, where the
  same offset leaves the VSS straps only 3.9 um inside the channel (the other aligning offset, 4.82 um, stopped its
  floorplan stage on a VSS connectivity check, not examined).
- A `tool:` row: sign-off checks the kit's SRAM cells inside the lanes' GDS at the top while it leaves them out as
  black boxes wherever a level places them itself, and the kit's cell `RM_IHPSG13_1P_BLDRV` has a Metal1 pin 1 nm off
  the 5 nm grid in every SRAM of the kit (16,384 markers). `scripts/pin_grid.py` stands in: no pin of the design lies
  off the grid.
- Flat timing fails on setup inside the lanes (-0.309 ns, where the lane's own run reads +0.020 ns) and on 108
  drivers with parasitics in part; neither cause was examined.
- The strict antenna deck at the top: 50 items above 220 (worst 489.0).
- Mutant survivors: lost resets that no port can show, and an inverted clock at one table register's gate, which a
  table write reaches only between sites; they are listed, not tested.
- The design holds about 140,600 cells without fill, decap and spares, against the plan's 80,000 instances: four
  lanes of about 32,000 logic cells and the top's 13,600.
- Weakness found: the fill script's failures had ended with status 0 under `klayout -r` until the fifth pass, so they
  could not stop a build (no earlier run reached one).

CI passed on a clean clone of `688a02c`, 16 of 16 steps, in about 20 minutes (beside a sign-off run), with an empty
HOME; the commits after it change only the README, the records, `doc/plan.rst` and `signoff/pending`.
