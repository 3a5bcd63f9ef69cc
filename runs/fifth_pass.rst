Fifth pass
==========

This pass kept the lane's database of the fourth pass, gave it new fill, and rebuilt the top twice from synthesis
(8 threads for every flow step); the second top build (build B) was signed off in full, with the lane. Figures are at
the slow corner (1.08 V, 125 C); "flow mode" is the implementation SDC (``constraints/*/flow.sdc``) and ``func`` the
sign-off mode.

What changed
------------

* Lane fill (``83dfd45``): the lane's TopMetal2 fill lies under the top's TopMetal2 straps at all four lanes, 0.5 um
  inside their edges, in squares of at most 9.9 um, so that the lane alone meets TopMetal2's density (TM2.c) while the
  top's straps cover the fill wholly. For that the top's strap offset moved from 10 to 14.82 um
  (``flow/hde_top/pdn.tcl``): the straps then cross the same rows of the lanes at R0 and of the mirrored lanes, and
  49.65% of the lane lies under the straps of all four (3.25% at the old offset, both read off the floorplan stage's
  grid). The lane's Metal1 to TopMetal1 fill stays 1 um inside its abstract's obstructions, since the top routes over
  the rest of the lane's outline. ``fill-lane`` now runs after the top's GDS, and the top's fill checks that every
  lane's TopMetal2 fill lies under its TopMetal2.
* The fill script's failures could not stop a build: under ``klayout -r``, ``sys.exit`` with a message ends with
  status 0 and prints nothing. It now prints and ends with status 1 (``83dfd45``), and writes no timestamps
  (``bebeef6``). Every earlier fill log ends with its ``wrote`` line, so no earlier run reached a failure.
* Repair stage (``b05bb35``): drivers over 0.4 ns of slew on the worst setup paths (``ECO_PATH_SLEW``) are
  strengthened, for the fourth pass's scheduler paths; ``ECO_FREE_PORTS`` (``test_mode``) and the decap top-up after
  the diode round ran for the first time.
* Top flow SDC (``0b94fde``): the map, result-ready and scan inputs' hold is repaired against a minimum input delay
  0.35 ns earlier than sign-off's, for the fourth pass's flat hold misses (all on input ports).
* Own pin grid check at the top (``6530f7c``, ``scripts/pin_grid.py``), standing in for the kit's pin grid rule,
  which sign-off applies to the kit's SRAM cells inside the lanes (see Top).

Top, build A
------------

``make -o lane top`` from ``bb527ce`` with the flow scripts, Makefile and fill script of ``83dfd45`` (the flow SDC of
the fourth pass). Global routing ended with no overflow; the repair stage read setup -0.632 and hold -0.244 ns before
repair and -0.386 and -0.018 ns after it (flow mode). It strengthened 33 nets on 77 setup paths, buffered
``test_mode``'s net (29 buffers in 3 nets), put 61 hold buffers and 114 decap cells, and its diode round found 34 pins.
Timed alone in ``func`` on its final database with the flow's extraction (not sign-off): setup +0.167 ns, on
``m_res_tready`` into ``u_result_buffer.skid_count_q[2]``; the scheduler paths of the fourth pass met. Hold -0.018 ns,
on scan inputs of the map receiver. The lane's TopMetal2 fill read 29.03%, and the top's fill found it under its
TopMetal2 at all four lanes. Build A was not signed off: build B followed with a larger hold margin.

Top, build B
------------

``make -o lane top`` from ``bebeef6``: the flow SDC of ``0b94fde``, a hold margin of 0.15 ns, and the antenna repair
on the repair stage's global routes with a 30% margin. That repair's legalization placed 14,944 cells and its
rerouting stopped with GRT-0232 (congestion), as in the second pass. The repair stage ran again on the same routed
database with that repair off (``e7fc87f``), then the final stage, the GDS and both fills.

Flow: the clock tree step read setup -0.559 and hold +0.030 ns, global routing -0.565 and -0.340 ns with no
overflow (flow mode). The repair stage::

    before repair:  setup -0.291  hold -0.310
    after repair:   setup -0.350  hold +0.024; 0 violations after the diode round

Flow mode's worst setup endpoint stayed ``u_tap.data_shift_q[15]``'s scan enable, a path from ``scan_en`` that no
sign-off mode times. The stage strengthened 30 nets on 93 setup paths, put 236 hold buffers (hold repair stopped at
+0.046 ns on ``u_lane2/scan_in[0]``), 117 decap cells in 68 squares, 41 diodes, and 1 decap cell after them.

Fill: the lane's TopMetal2 fill is 29.03% (7,806 squares), and the top's fill found it under its TopMetal2 at all
four lanes. The lane's fill from build A and from build B hold the same shapes on every layer (compared layer by
layer); the files differ in their bytes.

``scripts/check_layout.tcl`` on the final top: every target met. Decap passes in all 712 squares (worst 3.26%; the
fourth pass missed one at 2.72%), spares 7.35% (worst 115.1 um), keep-out, channels, pin sides, macros and taps pass.

.. image:: fifth_pass_hde_top.png
   :width: 600

Sign-off
--------

Lane (``signoff run signoff/hde_lane.toml -j 6 --record``, on the fill of build A's run of the same lane database):
SIGNOFF FAIL, 25 checks passing. DRC passes every rule, TopMetal2 density included, and failed only because its
pending row no longer named a failure. With that row removed, the same run again: SIGNOFF OPEN, 27 passing, and a
third time on the fill file of build B, the one the top holds, with the same result; open::

    antenna      6 nets, worst 466.72 on Metal3 at bank 2's A_BIST_CLK (the fourth pass's database)
    electrical   307.1 fF against 300 fF at u_bank_read.data_q[4]'s output

Setup +0.020223 ns, hold +0.026517 ns, power 53.02 mW, as in the fourth pass.

Top (``signoff run signoff/hde_top.toml -j 9 --record``; its DRC ended 3,121 s after the start): SIGNOFF FAIL, 22
checks passing. Hold now meets (+0.1295 ns), and the scheduler paths of the fourth pass too. Open or failing::

    slack        setup -0.19876 ns in func and mbist, m_res_tready into u_result_buffer.m_res_tdata[11] (17
                 endpoints in func): two hold delay cells (1.30 ns) on m_res_tready, which the flow SDC's hold margin
                 put there, against its 4.8 ns input budget; 0b94fde had named that input without a flat miss on
                 it, and 34eb100 takes it out (not yet built)
    electrical   slew 2.731 ns against 2.507 ns at 5 pins (_11344_/A, _11391_/A1 and 3 more); test_mode's 96 pins
                 of the fourth pass now pass
    clocks       FAIL: slew 217.01 ps against 150 ps at spare_20_flop0/CLK, typical corner: the repair stage gave the
                 other six loads of its spare tree net a clock buffer each, beside each flop, and the net now runs
                 600 um (0.232 pF of wire) from (3765, 421) to y 100; spare_20_flop0 had passed before them
    antenna      18 nets (29 in the fourth pass), among them s_map_tdata[27] at 422.99 and s_map_tdata[50] at 341.22
                 on Metal4 into the new hold buffers
    drc          16,401 markers: metal1_pin_Offgrid 16,384 (4,096 a lane, in the kit's SRAM cells), TM2.b 12 and
                 TM2Fil.c 5 along the north edge (y 2651.8 um); the 1,415 fill-to-metal markers over the lanes'
                 margins and the 4 TM2.b notches at the west spine of the fourth pass are gone
    ir           FAIL: VSS 1.6983% (20.4 mV) at wire8163 (2692.08, 1394.43), VDD passes, without the lanes' power
    lvs          inside/hde_lane: no run of the lane had judged this lane GDS
    levels       the same (see below)

The new markers and the drop, read off the layout:

* TM2.b and TM2Fil.c at the north edge: at the offset of 14.82 um the top strap ends at y 2651.16 um, 1.3 um below
  the spines' north heads (2652.46 to 2672.46 um), which leaves a 1.3 um notch in each gap between a spine's bars
  (x 32.5, 67.5, 102.5 um and at the middle spines) and fill beside it. The heads or the strap need to meet.
* VSS drop: every instance over 10 mV lies in the horizontal channel between the lane rows (y 1387.26 to
  1425.06 um). At the offset of 14.82 um the two VSS straps nearest it (1381.16 to 1391.16 and 1421.16 to
  1431.16 um) reach 3.9 um into the channel each, where the fourth pass had one VSS strap 8.7 um inside it; the
  channel rows reach TopMetal2 only through the TopMetal1 straps inside the channel. Of the two offsets that align the
  lanes' rows, 4.82 um would put a VSS strap wholly inside the channel, but its floorplan stage stopped on a VSS
  connectivity check (PSM-0069), not examined further.
* The run measured 26.17 mW without the lanes: the levels check found no lane run on this lane GDS, since the lane's
  run had read build A's fill file, whose bytes differ. The lane was signed off again on the current file (SIGNOFF
  OPEN, 27 passing, the same two open checks), and then the top's power, drop, levels and LVS alone
  (``--only power,ir,levels,lvs``, ``build/signoff/hde_top_p5_power``)::

    power        238.27 mW, each lane with the 53.02 mW of its own run
    ir           FAIL: VSS 2.0745% (24.9 mV) at wire8163 (2692.08, 1394.43); VDD 0.77675% (9.32 mV) passes
    lvs          passes, the lane included (its own run passed LVS); the pending row went
    levels       the lane's run says OPEN

``runs/signoff.csv`` holds the full run's figures, its 26.17 mW without the lanes among them.

Own checks
----------

``OWN_ONLY=1 SIGNOFF_JOBS=4 FLAT_SIGNOFF_LANE=build/signoff/hde_lane_p5 FLAT_SIGNOFF_TOP=build/signoff/hde_top_p5
scripts/signoff.sh``: 15 steps pass, 2 fail.

* layout, scan shift (lane 2 chains, 3,920 flops; top 10 chains, 17,893 flops), four-state reset, the ``scan_in``
  proof and every bad input: pass.
* flat timing: hold now meets in every session (+0.132 ns slow, +0.008 ns fast; across the lanes' edges +0.223 and
  +0.082 ns, between ``clk`` and ``reg_clk`` +0.676 and +0.212 ns), so R15's hold misses are gone. The check still
  fails on setup, -0.309 ns in ``func`` and ``mbist`` inside every lane (``u_bank_read.g_bank[2].capture_q[4]`` into
  ``u_bank_read.check_fail``, which the lane's own run times at +0.020 ns), and on 108 drivers with parasitics in
  part; neither cause was examined.
* strict antenna deck at the top: FAIL, 288 items, 62 over 200, 50 above 220, worst 489.0 on Metal3 at (403.8,
  650.3) um (722.9 in the fourth pass).
* pin grid (``scripts/pin_grid.py``): no pin shape of the design off the 5 nm grid; 4,352 in the kit's SRAM cells.
* fill tests (``scripts/test_fill_antenna.sh``): pass, with the new cases of the lane's TopMetal2 under a top's
  straps and the margins outside its abstract.

Next
----

* Top grid: let the north heads meet the top strap, and find a strap offset that keeps the lanes' rows aligned and a
  VSS strap inside the horizontal channel (4.82 um stopped on PSM-0069).
* Build the top again with ``m_res_tready`` out of the hold margin (``34eb100``, not yet built).
* The repair stage's clock buffers for single registers lengthen the shared net of the others: check every load again
  after them.
* Antennas at both levels, the lane's flop output at 307.1 fF, the flat setup inside the lanes.
