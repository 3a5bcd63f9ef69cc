# KLAIPEDA-HDE hazard evaluator

KLAIPEDA-HDE scores candidate landing sites on the elevation map that a lander's descent lidar builds. The top level,
`hde_top`, takes the map on a 64-bit AXI4-Stream, adds a 4-bit residue check to every 12-bit sample and broadcasts
each stored word to four identical lane partitions, `hde_lane`. Each lane keeps a 64-row band of the map in four SRAMs
and, for every site, finds the pad heights for eight headings, fits the plane under the pads and measures the body
disc's clearance above it. Results leave on a 32-bit AXI4-Stream through two ping-pong SRAMs. Memory BIST over all
18 SRAMs and an IEEE 1149.1 TAP sit at the top. The design is in IHP SG13G2 at 115 MHz (8.696 ns) at the slow corner.

![hde_lane routed](runs/second_pass_hde_lane.png)

The picture shows the routed lane of the second pass: the four map band SRAMs in the west column, each over its
pin channel with its capture and address registers, the datapath in the east, and the pins on the south edge near
the south-east corner.

**The design is not signed off.** Both levels are routed to filled GDS and the sign-off command has run on both; the
misses stand in `signoff/pending` with their figures, and `runs/second_pass.rst` records the runs. The RTL is frozen
at `c806e56`; one change since, with its reason, is named in `doc/plan.rst` (RTL freeze).

## Targets

Figures come from the second pass (`runs/second_pass.rst`): the lane built with the scripts of `cdffd25` (its repair
stage still wrote the database after its last extraction, fixed in `a8232a8`) and signed off from `f08b6c8`; the
top rebuilt with the scripts of `f6b5829` and signed off from `1e5747e` (all but DRC, which had not finished); the
own checks on those databases. CI passed on a clean clone of `1e5747e` (10 of 10 steps); the commits after it change the records, the README, the pending list and `scripts/check_layout.tcl`, which CI does not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Site cycles, interior site, 88-tile disc | at most 512 | 493 | bench `test=workload` |
| Setup slack, slow corner, lane | 0 at sign-off | -0.057 ns in `func` and `mbist`, one endpoint (the residue check); the flow's extraction reads +0.212 ns | sign-off of the lane, second pass |
| Hold, lane | 0 at sign-off | +0.016 ns | sign-off of the lane, second pass |
| Setup slack, slow corner, top | 0 at sign-off | -1.231 ns in `func` (12 endpoints), -0.664 ns in `mbist` | sign-off of the rebuilt top, second pass |
| Hold, top | 0 at sign-off | -0.106 ns, `scan_in[8]` into the result buffer's scan inputs (3 endpoints) | sign-off of the rebuilt top, second pass |
| Flat timing across the hierarchy | met | setup -1.343 ns, hold -0.361 ns slow and -0.039 ns fast (an input port's hold); across the lane boundary +0.501 ns slow, -0.032 ns fast | `scripts/flat_timing.sh` on the rebuilt top |
| Lane cells (flow synthesis) | at most 34,000 synthesized (1.5 x would be 51,000) | 27,605 at synthesis; 31,885 logic cells routed, without fill, decap and spares | `size` passes |
| SRAM macros | 18 | 18 | floorplan check |
| Lane utilization, routed | 52% within one point | 52.55% | `scripts/check_layout.tcl`, second pass |
| Keep-out | a twentieth of the top, no cells, no Metal1-5 | 5.00%, 0 cells, no Metal1-5 shape | `scripts/check_layout.tcl` on the routed top |
| Channels | at most 40 um, no functional logic | 38.40 and 37.80 um; no functional logic once the clock roots count as repeaters | `scripts/check_layout.tcl` on the routed top |
| Static IR drop, lane | 0.6% | passes | sign-off of the lane, second pass |
| Static IR drop, top | 1.0% | 1.72% on VSS, 1.16% on VDD, with the lanes' power now in their views (237.5 mW in all) | sign-off of the rebuilt top |
| Lane DRC, LVS, antenna | clean | LVS passes; routing and DRC miss minimum area (patches lost in the repair stage) and one Metal2 space; antenna: 10 nets, worst ratio 279.9 | sign-off of the lane |
| Top LVS | clean | one VDD to VSS short on TopMetal2 at a south supply tap; the lane has no clean run of its own | sign-off of the rebuilt top |
| Fill density, lane | the kit's deck | every density rule passes but TopMetal2 (0%, left to the top's straps), Activ included | sign-off of the lane, `drc` |
| Decap in every 50 um square | at least 3% of the cells | lane: 0 of 745 squares miss; top: 53 of 712 miss | `scripts/check_layout.tcl` |
| Spare cells within 150 um | 2% of cell area | lane 2.41%, worst 121.8 um; top 7.71%, worst 115.0 um | `scripts/check_layout.tcl` |
| Scan shift through every chain | passes | lane (2 chains, 3,920 flops) and top (10 chains, 17,893 flops) pass on the final netlists | `scripts/scan_shift.py` |
| Four-state reset, top | no unknown control output | passes on the final netlist | `scripts/four_state.py` |
| Strict antenna deck, top | ratio at most 220 | 23 items above 220, all inside the lane (worst 593.5 on Metal4) | `scripts/strict_antenna.sh` |
| Metal-only overflow ECO | XOR-clean base layers | not run | open |
| MBIST and TAP on the final netlist | pass | top: passes from three random starts and all ones; lane: passes | sign-off `gatesim` |
| Mutants caught, top | 85% of 30, 70% of 20 | 90% and 85% | CI, and the top's sign-off |
| Mutants caught, lane | 85% of 30 | 26 of 30 (86.7%) | sign-off of the lane |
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
at gate level; coverage passing at both levels; mutants passing at both levels (lane 26 of 30); constraints by mode;
both levels routed to filled GDS, with scan chains, spares, decap and the lane's repair stage, and signed off with
their misses listed; the scan shift simulation on both final netlists and the four-state reset simulation on the
top's.

Open, each with its figure in `signoff/pending`:

- The top's timing: setup -1.231 ns in `func` and hold -0.106 ns at sign-off (flat: -1.343 and -0.361 ns). The
  first routed top read hold -0.167 ns into the lanes, since its registers' delay chain also delayed the lanes; with
  the chain in front of the registers' root (`f6b5829`) the paths across the lane boundary read +0.501 ns (slow) and -0.032 ns (fast) in flat timing.
- The top's static drop: 1.72% against 1.0%, now that the lanes' views carry their 212 mW.
- The top has no repair stage on its routed wires: its global routing stopped there with GRT-0232 once hold repair
  had crowded the horizontal channel. Its electrical misses (slew up to 7.27 ns on the broadcast nets, load up to
  764 fF) come from that.
- A VDD to VSS short on TopMetal2 at a south supply tap of the top (`flow/hde_top/taps.tcl`), found by routing and LVS.
- The top's DRC deck had not finished when the figures were written.
- The lane: minimum-area misses from the repair stage's write order (fixed in `a8232a8`, not rebuilt), 10 antenna
  nets, setup -0.057 ns on the residue check, two clock pins at 204 ps of slew, one SRAM data pin at 0.638 ns, no
  buffer at the scan outputs, and TopMetal2 density, which the top's straps own.
- The strict antenna deck at the top finds 23 items above 220, all inside the lane (worst 593.5 on Metal4).
- Decap misses in 54 squares of the top, at the bottom of the vertical channel and the east column's west edge.
- Mutant survivors at the lane: lost resets that no port can show and an inverted clock at one table register's
  gate, which a table write reaches only between sites; they are listed, not tested.
- The lane is about a quarter above its planned size: four lanes of 31,885 logic cells and the top's 13,047 make
  about 140,600 cells without fill, decap and spares, against the plan's 80,000 instances.
