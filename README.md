# KLAIPEDA-HDE hazard evaluator

KLAIPEDA-HDE scores candidate landing sites on the elevation map that a lander's descent lidar builds. The top level,
`hde_top`, takes the map on a 64-bit AXI4-Stream at its west edge, adds a 4-bit residue check to every 12-bit sample
and broadcasts each stored word to four identical lane partitions, `hde_lane`. Each lane keeps a 64-row band of the
map in four SRAMs and, for every site, finds the pad heights for eight headings, fits the plane under the pads and
measures the body disc's clearance above it. Results leave on a 32-bit AXI4-Stream through two ping-pong SRAMs.
Memory BIST over all 18 SRAMs and an IEEE 1149.1 TAP sit at the top. The design is in IHP SG13G2 at 115 MHz
(8.696 ns) at the slow corner.

![hde_top routed](runs/release11_release_hde_top.png)

The routed top of release 1.1's release run: the four lanes (two of them mirrored) with the channels between them,
the top's own logic in the south strip and the east column, the keep-out in the north-east, and the two result bank
SRAMs in the south-east corner.

**Release 1.1 is signed off at its targets**: SIGNOFF PASS with the release bars for `hde_lane` (30 checks), `hde_top`
(32 checks) and the ECO configuration `hde_top_eco` (33 checks), with every own check passing and the hand-off views written, from the release run of `runs/release11_release.rst`. Release 1.1 mends four faults of
release 1.0's top (the table forward, the AXI4-Lite reset, the BIST hold and the BIST status) and the order of the
BIST enables in both levels, and moves the map input to the west edge. Release 1.0 (`8be9a39`, tag `v1.0`) is the
previous signed-off layout and has all four faults.

## Targets

The figures come from release 1.1's release run (`runs/release11_release.rst`). Both levels and the ECO were built
from an empty build folder on a clean clone of `dcb8e78`; the top's fix stage and everything after it ran again at
`e7d0978` on that build. The sign-off runs are those of the lane at `dcb8e78` and of the top and the ECO at
`e7d0978`, each with the release bars. No later commit changes the design or the flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS with the release bars | lane SIGNOFF PASS (30 checks), top SIGNOFF PASS (32 checks), ECO SIGNOFF PASS (33 checks) | `signoff run --release` |
| Site cycles, interior site, 88-tile disc | at most 512 | 493 | bench `test=workload` |
| Setup slack, slow corner, lane | 0 at sign-off | +0.0745 ns (`capture_q[4]` into `check_fail` in bank read) | sign-off of the lane |
| Hold, lane | 0 at sign-off | +0.0339 ns (fast corner, bank read data into bank 0's SRAM) | sign-off of the lane |
| Setup slack, slow corner, top | 0 at sign-off | +0.1020 ns (`u_map_input.samples_q[2]` into `u_map_relay0.out_word[15]`) | sign-off of the top |
| Hold, top | 0 at sign-off | +0.0909 ns (fast corner, `m_res_tready` into the result buffer) | sign-off of the top |
| Port register skew, slow corner | 0.5 ns from the mean clock arrival | lane 0.306 ns; top 0.163 ns (input stage) | sign-off `clocks` |
| Flat timing across the hierarchy | met | passes in every mode and corner: setup +0.074 ns, hold +0.265 ns slow and +0.034 ns fast; across the lanes' edges +0.341 and +0.100 ns | `scripts/flat_timing.sh` |
| Lane cells (flow synthesis) | at most 34,000 synthesized | 27,659 at synthesis; 32,115 logic cells routed, without fill, decap, ties and spares | sign-off `size` |
| SRAM macros | 18 | 18 | floorplan check |
| Outline | lane at most 2,292,600 um2, top at most 11,446,300 um2 | 2,292,545 and 11,446,253 um2 | sign-off `goals` |
| Lane utilization, routed | 52% within one point | 52.63% | `scripts/check_layout.tcl` |
| Keep-out | a twentieth of the top, no cells, no Metal1-5 | passes (280 by 2,043.97 um, 5.00%) | `scripts/check_layout.tcl` |
| Keep-out at global placement | no cell in it | none: the stage moves the 39 cells that its spreading left in it (at most 267.2 um) just outside; largest legalization move 165.7 um | `make check-placement-top` |
| Channels | at most 40 um, no functional logic | passes (38.40 and 37.80 um, no functional cells) | `scripts/check_layout.tcl` |
| Static IR drop, lane | 0.6% | VDD 0.097%, VSS 0.098% | sign-off of the lane |
| Static IR drop, top | 1.0% | VDD 0.746%, VSS 0.559%, with 243.30 mW (each lane at its own 54.08 mW) | sign-off of the top |
| Static IR drop, both levels | 2% at 1.25 x the workload | VDD 0.843% (0.746 + 0.097), 1.05% at 1.25 x; VSS 0.657%, 0.82% at 1.25 x | the two rows above |
| DRC, LVS, antenna, both levels | clean | DRC passes every rule, density included (the top with the signed-off lane as a black box); LVS passes; no antenna net | sign-off |
| Electrical (slew, load, fanout) | Liberty's limits | pass at both levels and on the ECO | sign-off |
| Clock slew | 150 ps at the typical corner | lane 67.4 ps; top and ECO 110.3 ps at a spare flop (`spare_92_flop1`) | sign-off `clocks` |
| Decap in every 50 um square | at least 3% of the cells | lane: 0 of 745 squares miss (worst 3.75%); top: 0 of 712 (worst 3.14%) | `scripts/check_layout.tcl` |
| Spare cells within 150 um | 2% of cell area | lane 2.41%, worst 122.8 um; top 6.77%, worst 114.8 um | `scripts/check_layout.tcl` |
| Supply taps | five a rail: two north, two south, one west | passes | `scripts/check_layout.tcl` |
| Scan shift through every chain | passes | lane (2 chains, 3,920 flops) and top (10 chains, 18,171 elements) | `scripts/scan_shift.py` |
| Four-state reset, top | no unknown control output | passes on the final netlist: the resets together, and `rst_n` and `reg_rst_n` each alone in both orders | `scripts/four_state.py` |
| Strict antenna deck, top | ratio at most 220 | passes: 8 items, 2 over 200 (worst 200.2), none above 220 | `scripts/strict_antenna.sh` |
| Pin grid | every pin on the 5 nm grid | passes | `scripts/pin_grid.py` |
| Metal-only overflow ECO | SIGNOFF PASS, base layers XOR-clean | SIGNOFF PASS (33 checks): base layers, pins, outline and TopMetal2 unchanged (`frozen`), the patched bench and MBIST/TAP on its netlist, `equiv` and `rtl` against the patched RTL, four planted faults caught; setup +0.102 ns, hold +0.088 ns; 135 nets rerouted. XOR: no difference on any base layer, and the bad input (one Activ shape moved) fails | ECO sign-off, `scripts/base_xor.py` |
| MBIST and TAP on the final netlists | pass | pass at both levels and on the ECO | sign-off `gatesim` |
| Mutants caught | 85% of 30, 70% of 20 control mutants | lane 26 of 30 (86.7%) and 18 of 20; top 27 of 30 (90%) and 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | lane 100% and 99.6%; top 99.7% and 96.2% | sign-off `coverage`, and CI |
| Hand-off views | built for both levels and the ECO | written for `hde_lane`, `hde_top` and `hde_top_eco` (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode, the ECO database) | `make views` |

## Using it

You need the machine's tools: OpenROAD with the ORFS flow at `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus, KLayout, the IHP SG13G2 kit at `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs, is:

    make ci

It runs `signoff` on the design files, the bench, coverage and mutants of both levels, the ECO's patched copy and its
bench, both levels through placement, the early constraint checks, the floorplan and scan chain check, the keep-out
check on the top's global placement, the top grid's feed check, the ECO hook check, the pin grid check and the
base-layer XOR's cases, each with its bad input.

`make signoff` builds both levels to filled GDS (`make lane`, `make top`) and the metal-only ECO on the top's final
database (`make eco`). Then `scripts/signoff.sh` runs the sign-off command on the lane, the top and the ECO, and the
project's own checks of what the command does not measure, each with its bad inputs from `tests/cases/`. These are
the layout targets (`scripts/check_layout.tcl`), scan shift through every chain and the four-state reset on the final
netlists (`scripts/scan_shift.py`, `scripts/four_state.py`), flat timing across the hierarchy
(`scripts/flat_timing.sh`), the strict antenna deck at the top (`scripts/strict_antenna.sh`), the fill tests
(`scripts/test_fill_antenna.sh`), the pin grid (`scripts/pin_grid.py`) and the ECO's base-layer XOR against the
frozen top (`scripts/base_xor.py`). Last, `make views` writes the hand-off views of both levels and the ECO, which
`doc/integration.rst` describes. Set `SIGNOFF_RELEASE=1` for the release bars. `SIGNOFF_RECORD=1` records the
figures in `runs/signoff.csv` instead, in a run of its own. With 8 threads on 15 idle cores the build took 2 h 20 min in the release run, and the sign-off runs, own checks and
views about 3 h more.

Both levels run a repair stage on their routed wires (`flow/lib/eco.tcl`) and then a fix stage that clears antenna,
load and clock slew misses as sign-off reads them, rerouting only the nets it changes (`flow/lib/eco_fix.tcl`).
Every ECO and metal-change script in the tree is part of `make signoff`. Other targets: `make place-lane`,
`make abstract-lane`, `make place-top`, `make report-relay-top` (each map relay hop's slack on the placed top),
`make check-placement-top`, `make grt-top`, `make check-floorplan`, `make fill-lane`, `make fill-top`,
`make eco-src`, `make eco-synth`, `make eco-top`, `make fill-eco`. Build results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `hde_pkg.sv`, `common/` wrappers, `lane/`, `top/` |
| `model/` | the reference model that the bench uses as its scoreboard |
| `tb/` | the top-level bench and the project's SRAM models with their upset hook |
| `constraints/` | SDC for each level and mode (`func`, `shift`, `mbist`) |
| `eco/` | the metal-only ECO's patches to the RTL and the bench |
| `flow/` | the flow: shared scripts in `lib/`, and setup, floorplan, pins and grid for each level |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the specification (`plan.rst`), the interface, integration notes and the design review |
| `runs/` | the run table (`runs.rst`), the records of runs that decided something, and the recorded figures |
| `scripts/`, `tests/cases/` | CI scripts and the project's own checks with their bad inputs |

## Status

Closed: the specification and reference model; the RTL of both levels with release 1.1's mends; the bench, with a
test for each mend that fails on the RTL before it (`table_forward`, `register_reset_transfer`,
`reset_alone_handshake`, `bist_reset_hold`, `bist_status_reset`); coverage and mutants at both levels; constraints by
mode; both levels and the metal-only ECO laid out and signed off with the release bars; every own check passing on the release layout; the hand-off views.

Open, and known weaknesses:

- The release run is not one uninterrupted `make signoff`. Its build from an empty folder at `dcb8e78` failed sign-off
  on clock slew at four spare flops of the top. The fix stage was mended (`e7d0978`) and the top was built again from
  its fix stage on, on the same build. No build of `e7d0978` from an empty folder has run. The lane's sign-off run is
  the first build's, on the same lane files.
- The sign-off command refuses `--record` in a release run, so the record is renewed in a run of its own before the
  release run. `make signoff` refuses `SIGNOFF_RELEASE=1` with `SIGNOFF_RECORD=1`.
- The lane's fill, run again on the rebuilt top, wrote a file that differs in 154 bytes with the same shape counts.
  The cause has not been looked into.
- CI does not meet the 20-minute aim: it took 3,442 s for `dcb8e78`. The function checks take longest, because the
  lane's bench, coverage and mutants run in CI beside the top's.
- The design holds 143,506 logic cells without fill, decap, ties and spares (four lanes of 32,115 and the top's
  15,046), against the plan's 80,000 instances.
- Mutant survivors: three of the top's 30 mutants and two of its 20 control mutants, four of the lane's 30 and two
  of its 20. Each is listed in `runs/release11_release.rst`; they were not analysed in that run.
- The ECO's bench sees a two-cycle clear only when a drop falls in a clear's first core cycle, a few times a run. The
  `rtl` proof of a planted two-cycle clear stands beside it.
- The fix stage measures a new diode's distance to its pin before legalization, which can move it farther, so diodes
  are added over several rounds.
- With `ECO_ROUTE=changed` the top's repair stage takes one pass, because a second pass that kept wires did not
  converge.
