# KLAIPEDA-HDE hazard evaluator

KLAIPEDA-HDE scores candidate landing sites on the elevation map that a lander's descent lidar builds. The top level,
`hde_top`, takes the map on a 64-bit AXI4-Stream, adds a 4-bit residue check to every 12-bit sample and broadcasts
each stored word to four identical lane partitions, `hde_lane`. Each lane keeps a 64-row band of the map in four SRAMs
and, for every site, finds the pad heights for eight headings, fits the plane under the pads and measures the body
disc's clearance above it. Results leave on a 32-bit AXI4-Stream through two ping-pong SRAMs. Memory BIST over all
18 SRAMs and an IEEE 1149.1 TAP sit at the top. The design is in IHP SG13G2 at 115 MHz (8.696 ns) at the slow corner.

![hde_lane routed](runs/third_pass_hde_lane.png)

The picture shows the routed lane of the third pass: the four map band SRAMs in the west column, each over its
pin channel with its capture and address registers, the datapath in the east, and the pins on the south edge near
the south-east corner.

**The design is not signed off.** Both levels are routed to filled GDS and the sign-off command has run on both in
full, DRC included; the misses stand in `signoff/pending` with their figures, and `runs/third_pass.rst` records the
runs. The RTL is frozen at `c806e56`; one change since, with its reason, is named in `doc/plan.rst` (RTL freeze).

## Targets

Figures come from the third pass (`runs/third_pass.rst`): the lane repaired by the stage of `bab8882` and the top
rebuilt with the scripts of `874c40e`, both signed off in full from `874c40e` (`build/signoff/hde_lane_p3`,
`build/signoff/hde_top_p3`), and the own checks on those databases. CI passed on a clean clone of `5637db7`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Site cycles, interior site, 88-tile disc | at most 512 | 493 | bench `test=workload` |
| Setup slack, slow corner, lane | 0 at sign-off | -0.009 ns in `func` and `mbist`, one endpoint (the residue check); the flow's extraction reads +0.265 ns | sign-off of the lane, third pass |
| Hold, lane | 0 at sign-off | +0.007 ns | sign-off of the lane, third pass |
| Setup slack, slow corner, top | 0 at sign-off | -1.055 ns in `func` (4 endpoints) and `mbist` (2): scan inputs into the lanes' scan inputs | sign-off of the top, third pass |
| Hold, top | 0 at sign-off | -0.008 ns (3 endpoints, the map receiver's scan inputs) | sign-off of the top, third pass |
| Flat timing across the hierarchy | met | setup -0.828 ns, hold -0.053 ns slow and -0.026 ns fast; across the lane boundary +0.531 ns slow, +0.145 ns fast; 112 drivers annotated in part | `scripts/flat_timing.sh`, third pass |
| Lane cells (flow synthesis) | at most 34,000 synthesized (1.5 x would be 51,000) | 27,605 at synthesis; 32,109 logic cells routed, without fill, decap and spares | `size` passes |
| SRAM macros | 18 | 18 | floorplan check |
| Lane utilization, routed | 52% within one point | 52.73% | `scripts/check_layout.tcl`, third pass |
| Keep-out | a twentieth of the top, no cells, no Metal1-5 | 5.00%, 0 cells, no Metal1-5 shape | `scripts/check_layout.tcl`, third pass |
| Channels | at most 40 um, no functional logic | 38.40 and 37.80 um; no functional logic | `scripts/check_layout.tcl`, third pass |
| Static IR drop, lane | 0.6% | passes | sign-off of the lane, third pass |
| Static IR drop, top | 1.0% | passes: VDD 0.733% (8.79 mV), VSS 0.555% | sign-off of the top, third pass |
| Lane DRC, LVS, antenna | clean | LVS and routing pass; DRC fails only TopMetal2 density (left to the top by the plan); antenna: 9 nets | sign-off of the lane, third pass |
| Top DRC, LVS, antenna | clean | DRC: 25,168 markers, of them 8,780 fill width and spacing over the lanes' edges (fixed in `84b5b7f`, not rebuilt), 4 TopMetal2 spacing at the VDD west spine and 16,384 off-grid Metal1 pin markers at one point in lane 1; LVS passes but for the lane's own clean run; antenna: 18 nets | sign-off of the top, third pass |
| Fill density | the kit's deck | lane: every rule but TopMetal2 passes; top: every density rule passes | sign-off, `drc` |
| Decap in every 50 um square | at least 3% of the cells | lane: 0 of 745 squares miss; top: 0 of 712 | `scripts/check_layout.tcl`, third pass |
| Spare cells within 150 um | 2% of cell area | lane 2.40%, worst 121.8 um; top 7.58%, worst 114.5 um | `scripts/check_layout.tcl`, third pass |
| Supply taps | five a rail: two north, two south, one west | the check reads the corner spines' pins on the west and east edges too; fixed in `ca888de`, not rebuilt | `scripts/check_layout.tcl`, third pass |
| Scan shift through every chain | passes | lane (2 chains, 3,920 flops) and top (10 chains, 17,893 flops) pass on the final netlists | `scripts/scan_shift.py`, third pass |
| Four-state reset, top | no unknown control output | passes on the final netlist | `scripts/four_state.py`, third pass |
| Strict antenna deck, top | ratio at most 220 | 57 items above 220, worst 3374.4 on Metal3 at a lane 0 input; the lane alone: 19 above 220 | `scripts/strict_antenna.sh`, third pass |
| Metal-only overflow ECO | XOR-clean base layers | not run | open |
| MBIST and TAP on the final netlist | pass | passes at both levels | sign-off `gatesim`, third pass |
| Mutants caught, top | 85% of 30, 70% of 20 | passes | the top's sign-off, third pass |
| Mutants caught, lane | 85% of 30 | passes | the lane's sign-off, third pass |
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
at gate level; coverage passing at both levels; mutants passing at both levels (lane 26 of 30, 86.7%; top 27 of 30,
90%, and 17 of 20 control draws, 85%); constraints by mode; both levels routed to filled GDS with scan chains,
spares, decap and the repair stage on the routed wires, and signed off in full, DRC included, with their misses
listed; the top's static drop (0.733%), supply short and decap squares; the scan shift simulation on both final
netlists and the four-state reset simulation on the top's; the density windows around the keep-out (R9).

Open, each with its figure in `signoff/pending` (third pass):

- Lane: 9 antenna nets (worst 396.3), TopMetal2 density (the plan leaves TopMetal2 to the top's straps, while the
  lane's locked limits ask the kit's density deck of the lane alone), setup -0.009 ns on the residue check, and two
  SRAM pin misses (bank 3's BIST enable at 1.014 ns, bank 0's `A_DOUT[7]` at 79.6 fF).
- Top: 18 antenna nets (worst 802.3); setup -1.0545 ns from `scan_in` into the lanes' scan inputs, which `ef28535`
  makes a proven false path in `func` and `mbist`; hold -0.008 ns; `test_mode`'s unbuffered net (5.694 ns of slew)
  and four placement repeaters over their load; DRC: fill over the lanes' edges (taken out by `84b5b7f`), four
  TopMetal2 spacing markers at the VDD west spine and off-grid pin markers at one point in lane 1.
- `d68d866` gives each SRAM its own buffer on shared inputs, buffers SRAM outputs over 55 fF and repairs
  `test_mode`'s net; the levels are being built again with it (fourth pass).
- Flat timing fails: setup -0.828 ns, hold -0.053 ns (slow) and -0.026 ns (fast) inside the top, and 112 drivers
  with parasitics in part.
- The strict antenna deck finds 57 items above 220 at the top (worst 3374.4 on Metal3 at a lane 0 input) and 19 in
  the lane alone.
- Mutant survivors: lost resets that no port can show, and an inverted clock at one table register's gate, which a
  table write reaches only between sites; they are listed, not tested.
- The design holds about 140,600 cells without fill, decap and spares, against the plan's 80,000 instances: four
  lanes of about 32,000 logic cells and the top's 13,000.
