Fourth pass
===========

This pass rebuilt both levels from a clean build folder with ``make top`` (8 threads for every flow step), on a new
machine, and signed both off in full. Figures are at the slow corner (1.08 V, 125 C); "flow mode" is the
implementation SDC (``constraints/*/flow.sdc``) and ``func`` the sign-off mode.

What the build read
-------------------

``make top`` started at ``84b5b7f``. Make reads its Makefile once, at the start, while each flow step reads its
scripts when it runs, so the build took:

* every flow script of ``84b5b7f``, the top's fill hook among them (fill out of the lanes' edges);
* the repair stage (``flow/lib/eco.tcl``) of ``d68d866``, which each ``eco`` step copies when it starts: one buffer
  beside each SRAM on a shared SRAM input, and a buffer beside each SRAM or lane output that drives more than 55 fF;
* the Makefile of ``84b5b7f``: the top's repair stage ran without ``ECO_FREE_PORTS``, so ``test_mode``'s case
  analysis was not lifted and its net was not repaired (see Top).

Sign-off read the constraints and configuration of ``ef28535``: the false path from ``scan_in`` into the lanes'
scan inputs in ``func`` and ``mbist``, with its proof in ``scripts/check_scan_in.tcl``. Its crossing entry came in
````f9b36e9```` after the full run had flagged the now untimed input, and ``crossings`` was run again alone.

Lane
----

Flow (``make lane``): synthesis to detailed routing took about 25 minutes, the repair stage (two rounds and a diode
round, each routing the whole lane again) about 85. The flow's extraction, in flow mode::

    ECO pass 1, before repair:  setup -0.111  hold  0.009
    ECO pass 2, before repair:  setup  0.188  hold -0.139
    ECO, after repair:          setup  0.323  hold  0.045; no slew or load over its limit

The first round found 20 nets over 0.476 ns at an SRAM input and 3 SRAM outputs over 55 fF, and put 10 buffers
beside SRAM input pins and 3 beside SRAM outputs. Detailed routing ended with 0 violations each time; the diode round
put 10 diodes. ``scripts/check_layout.tcl``: utilization 52.74%, decap in all 745 squares (worst 3.58%), spares
2.40%; every layout target met.

.. image:: fourth_pass_hde_lane.png
   :width: 600

Sign-off (``signoff run signoff/hde_lane.toml -j 6 --record``; its last check ended 1,361 s after the start): SIGNOFF FAIL, 24 checks passing. Setup
and hold now meet (+0.020223 and +0.026517 ns), so ``slack`` failed only on its pending row, which is now removed;
power 53.02 mW. Open::

    antenna      6 nets, worst ratio 466.72 on Metal3 at bank 2's A_BIST_CLK (delaynet_17_clk); the others 200.31
                 to 208.06
    drc          TM2.c only: TopMetal2 0% against 25%
    electrical   307.1 fF against 300 fF at u_bank_read.data_q[4]'s output, every mode; the third pass's SRAM pin
                 misses are gone

Mutants: 26 of 30 caught, the same four survivors as before (resets that no port shows, an inverted clock at one
table register's gate).

Top
---

Flow: the clock tree step read setup -0.559 and hold +0.030 ns (flow mode); global routing ended with no overflow
(26 in the third pass) and detailed routing with 0 violations. The repair stage, one round::

    before repair:  setup -0.663  hold -0.142
    after repair:   setup -0.431  hold -0.002; 0 violations after the diode round

It buffered 14 output ports, split two clock nets, gave 23 spare flops their own clock buffers, put 65 buffers beside
SRAM and lane input pins and 56 beside SRAM and lane outputs over 55 fF, and added 109 decap cells in 63 squares;
the diode round put 38 diodes. The fill hook took 37,363 fill shapes out of the lanes and result banks and 136,941
out of the keep-out.

``test_mode``'s net stayed unbuffered: the build's Makefile predates ``ECO_FREE_PORTS``. A trial on the final
database, with placement estimates (``repair_design`` after ``unset_case_analysis`` on ``test_mode``), put 28
buffers and brought the slew at a clock gate's SCE pin from 5.79 ns to 0.25 ns; the next build runs it in the repair
stage.

``scripts/check_layout.tcl`` on the final top: keep-out, channels, signal pin sides, macros, spares (7.50%, worst
115.1 um) and the supply taps (five a rail, now on their planned edges) pass; decap fails in 1 of 712 squares (2.72%
at 3760, 461 um), where the diode round added cells after the decap top-up.

.. image:: fourth_pass_hde_top.png
   :width: 600

Sign-off (``signoff run signoff/hde_top.toml -j 9 --record``; its DRC ended 2,731 s after the start): SIGNOFF FAIL, 23 checks
passing. ``crossings`` failed on the now untimed ``scan_in`` (8 crossings into the lanes' scan inputs in ``func`` and
``mbist``); with the entry of ``f9b36e9`` it passes, 11 of 11, run alone (``--only crossings``). The full run measured
power and drop before the lane's own run had ended, so without the lanes' power: 26.15 mW, which ``--record`` wrote
to ``runs/signoff.csv``. Run again alone once the lane's run had ended (``--only power,ir``): power 238.25 mW (each
lane counts with the 53.02 mW of its own run), static drop VDD 0.77% (9.26 mV) and VSS 0.55% (6.66 mV), both
passing. The grid, routing, clocks, macros, power, gate-level runs, equivalence, rtl, bench,
coverage, mutants and the SDC checks pass. Open::

    slack        setup -0.43047 ns, u_scheduler.table_index[2] to u_scheduler.bc_data[1], func (4 endpoints);
                 -0.022825 ns, m_res_tready to u_result_buffer.skid_count_q[2], mbist (1);
                 hold -0.013495 ns at the slow corner, u_lane3/res_data[7] to
                 u_result_buffer.result_data_q[3][7], func, shift and mbist (2 endpoints)
    electrical   slew up to 5.467 ns against 2.507 ns at 96 pins at the slow corner, all on test_mode's net; no load
                 over its limit (the third pass's four placement repeaters on the lanes' fail flags now pass, since
                 a buffer stands beside each lane output)
    antenna      29 nets, worst ratio 721.95 on Metal5 (net6304)
    lvs          inside/hde_lane: the lane has no clean run of its own
    drc          17,803 markers: fill-to-metal spacing M2Fil.c 624, M3Fil.c 296, M4Fil.c 427, M5Fil.c 68, most at the
                 lanes' east edges (x near 1850 and 3748 um) and in the south channel; TM2.b 4 at (65.10, 41.34) and
                 every 40 um up the VDD west spine; metal1_pin_Offgrid 16,384, 4,096 in each lane (first at
                 2692.61, 2365.86 in lane 1; corrected in the fifth pass, see below).
                 Density and fill width pass: the fill hook's change took out the 8,780 fill width and spacing
                 markers of the third pass over the lanes' edges.
    levels       the lane's own run fails

The remaining DRC markers, read off the filled GDS at their locations:

* fill-to-metal spacing: the top routes signal wires over the lanes' margins, between each lane's core and its
  outline, which the lane's abstract leaves open; a Metal2 wire runs at x 1849.82 to 1850.02 um from y 158.66 to
  1375.3 um over lane 2 (outline x 10.08 to 1864.8 um), 0.36 um from the lane's own fill square at 1850.38 um;
* TM2.b: the grid's TopMetal2 straps start at x 65.2 um, 0.2 um east of the VDD west spine's second bar (35.0 to
  65.0 um), which leaves a 0.2 um notch at each strap that ends there. ``d3cf3b0`` bridges each spine along its rail's own
  straps (66 bridges a spine on this pass's floorplan stage, run again alone); the top was not rebuilt with it;
* metal1_pin_Offgrid: a Metal1 pin shape of the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV`` at x 2692.609 um, in lane 1's
  bank SRAM; the lane's own run leaves the kit's SRAM unchecked as a black box, the top's run checks it inside the
  lane. Correction (fifth pass): this record first named one place only; the report holds 4,096 markers in each of
  the four lanes, at 6,816 places, all in the kit's SRAM cells, and none at the top's own result banks. The kit's
  cell has a Metal1 pin shape at x 0.001 um in every SRAM of the kit.

The ``scan_in`` false path took away the third pass's setup miss of -1.0545 ns into the lanes' scan inputs.

Own checks
----------

``OWN_ONLY=1 scripts/signoff.sh``, on the final databases and sign-off's parasitics of this pass:

* layout (``scripts/check_layout.tcl``): the lane meets every target; the top misses decap in one square (see Top).
  The bad inputs fail as planted.
* scan shift (``scripts/scan_shift.py``): passes on the lane (2 chains, 3,920 flops) and on the top (10 chains,
  17,893 flops); the bad netlists fail.
* four-state reset (``scripts/four_state.py``): passes on the top; the open reset fails as planted.
* ``scripts/check_scan_in.tcl``: passes on the top (each lane's ``scan_en`` from the port through buffers). On the
  final lane it failed: the repair stage had put a hold delay cell on each scan input, and a diode on one, which the
  check did not follow. ``0bec91d`` follows delay cells and passes over diodes, and the lane then passes (the same
  loads, through one delay cell each); the planted NAND load still fails it.
* flat timing (``scripts/flat_timing.sh``): FAIL in every session. Setup -0.541 ns (``func``, slow) and -0.309 ns
  (``mbist``); hold -0.270 ns at the slow corner on ``s_map_tdata[7]`` into ``u_map_rx.pin_samples_q[7]`` and
  -0.061 ns at the fast corner on the same path (corrected in the fifth pass: this record first named the report's
  first path, a removal check at ``u_mbist.u_enable_sync.data_out``, which meets by 0.598 ns; every hold miss in the
  report is on an input port, ``s_map_tdata`` or ``scan_in[9]``); across the lanes' edges +0.057 ns
  (slow) and +0.039 ns (fast), and between ``clk`` and ``reg_clk`` +0.556 and +0.160 ns. 122 drivers have parasitics
  in part, among them the top's new buffers beside the lanes' inputs (``eco_drive_106`` into ``u_lane1/input520``),
  whose nets each SPEF covers only on its own side; not examined further.
* strict antenna deck (``scripts/strict_antenna.sh``, 4 threads, about 21 minutes) on the filled top: FAIL, 458
  items, 100 gates and rules over 200, 68 above 220, worst 722.9 on Metal5 at (3815.5, 1197) in the east column;
  the third pass's worst (3374.4 at a lane 0 input) is gone.

Next
----

* Rebuild the top with ``ECO_FREE_PORTS`` (``test_mode``) and the spine bridges of ``d3cf3b0``.
* Keep the top's wires out of the lanes' margins: the lane's abstract obstructs only its core.
* Run the decap top-up after the diode round too (``bed2678``, not yet run).
* Antenna repair after detailed routing moves the misses rather than ending them; the lane's worst is a delay net on
  an SRAM's BIST clock pin.
* The lane's TopMetal2 density needs TopMetal2 in the lane's own GDS, which the plan leaves to the top.
