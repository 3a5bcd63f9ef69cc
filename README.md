# KLAIPEDA-HDE hazard evaluator

KLAIPEDA-HDE scores candidate landing sites on the elevation map that a lander's descent lidar builds. The top level,
`hde_top`, takes the map on a 64-bit AXI4-Stream, adds a 4-bit residue check to every 12-bit sample and broadcasts
each stored word to four identical lane partitions, `hde_lane`. Each lane keeps a 64-row band of the map in four SRAMs
and, for every site, finds the pad heights for eight headings, fits the plane under the pads and measures the body
disc's clearance above it. Results leave on a 32-bit AXI4-Stream through two ping-pong SRAMs. Memory BIST over all
18 SRAMs and an IEEE 1149.1 TAP sit at the top. The design is in IHP SG13G2 at 115 MHz (8.696 ns) at the slow corner.

![hde_top after placement](doc/images/hde_top_placed.png)

The picture shows the top after placement: four lanes in the west, the keep-out strip on the north-east edge and the
result banks in the south-east corner.

**The design is not signed off.** It is placed at both levels. Routing, GDS and the sign-off runs come next.

## Targets

Figures come from the CI run of a clean checkout of commit `5cb2797` (placement, bench, mutants) and from the trial
placement record `runs/trial_placement.rst`, unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Site cycles, interior site, 88-tile disc | at most 512 | 493 | bench `test=workload`, CI at `5cb2797` |
| Setup slack, slow corner, placed, lane | 0 at sign-off (trial: -0.43) | +0.188 ns | CI at `5cb2797` |
| Setup slack, slow corner, placed, top | 0 at sign-off (trial: -0.43) | -0.009 ns | CI at `5cb2797` |
| Hold, placed, before the clock tree | 0 at sign-off | -0.502 ns lane, -0.303 ns top | CI at `5cb2797` |
| Lane cells (first synthesis) | about 17,000, at most 34,000 | 21,024 | Yosys count, `doc/plan.rst` |
| Top's own cells (first synthesis) | about 12,000, at most 24,000 | 7,870 | Yosys count, `doc/plan.rst` |
| SRAM macros | 18 | 18 | floorplan check |
| Lane utilization | 52% within one point, routed | 48.3% placed, 52.0% forecast | floorplan check |
| Keep-out | a twentieth of the top, no cells, no Metal1-5 | 5.00%, 0 cells, Metal1-5 blocked | floorplan check |
| Static IR drop | 2% at 1.25x workload (0.6% lane, 1.0% top) | not measured | open |
| Timing, hold and IR on the filled database | met | not measured | open |
| Antenna, fill density, DRC, LVS | clean | not run | open |
| Decap in every 50 um square | at least 3% | not run | open |
| Spare cells within 150 um | 2% of cell area | not run | open |
| Metal-only overflow ECO | XOR-clean base layers | not run | open |
| MBIST and TAP on the final netlist | pass | pass on RTL only | bench `test=mbist` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | CI at `5cb2797` |
| Coverage | 90% lines and branches | passed | `signoff --only coverage` at `1be9084` |

## Using it

You need the machine's tools: OpenROAD with the ORFS flow at `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus, KLayout, the IHP SG13G2 kit at `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs, is:

    make ci

It runs `signoff` on the design files, the bench and the mutants, both levels through global placement, the early
constraint checks, the floorplan check and the ECO hook check. It took 10 minutes on 15 cores at commit `5cb2797`.

Other targets: `make place-lane`, `make abstract-lane`, `make place-top`, `make check-floorplan`. Build results go
to `build/`.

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

Closed: the specification and reference model; the full RTL at both levels with `HEADINGS_PER_PASS` at 2; the
twelve-run bench, passing on the RTL, with mutants and coverage passing; constraints by mode, passing the early checks at both levels; both levels
synthesized and placed on their designed floorplans within the trial timing target.

Open:

- Mutant survivors: three lost resets in the all draw (a pad height, the fill bank and an output tag) that no port can
  show, and three in the control draw that have not been answered yet.
- Scan chains are swapped in but not stitched, so there is no scan shift simulation yet.
- Clock trees, routing, fill, GDS, the full `signoff` run, IR drop, decap and spare cells, the ECO, the flat timing
  and the four-state simulation are not done.
- The lane is about a quarter above its planned size and the top about a third below, so the outlines are larger than
  the first plan.
- The pin placement keeps about 40 top cells out of the keep-out only through a large legalizer move.
