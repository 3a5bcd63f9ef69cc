Sixth pass
==========

Both levels reached SIGNOFF PASS in this pass. The lane's database of the fourth pass went through the new fix stage,
and its sign-off run passes every check. The top was rebuilt from synthesis with a new strap offset, antenna repair on
its global routes, the new clock-pin repair and the fix stage, and signed off in full; its fix stage then ran again
with a setup guard in the ``func`` mode, and the second full run passes every check. Flow steps ran at 8 threads (the
lane's fix stage at 4). Figures are at the slow corner (1.08 V, 125 C) unless named; "flow mode" is the
implementation SDC (``constraints/*/flow.sdc``) and ``func`` the sign-off mode.

What changed
------------

* Top grid (``85b7a9e``): the TopMetal2 strap offset moved from 14.82 to 4.82 um, the other offset that keeps the
  straps over the same rows of every lane. A strap of each rail now lies wholly inside the channel between the lane
  rows, where the TopMetal1 straps end 3.15 um clear of the lanes (y 1390.41 to 1421.91 um): the floorplan grid has 78
  VDD and 79 VSS vias to TopMetal2 there, where the fifth pass's had 78 and 0. The offset's floorplan stage had
  stopped on PSM-0069: five VSS TopMetal1 pieces over lane 0's and lane 1's north margin (y 2653.69 to 2661.34 um)
  lay under the VDD spines, whose footprint cuts the VSS strap they met, and were left afloat. ``taps.tcl`` now drops
  each TopMetal1 piece without a via. The north heads now meet a VSS strap (2651.16 to 2661.16 um) at the VSS spines
  and stand 11.3 um clear of the last VDD strap at the VDD spines, so the 1.3 um notches are gone.
  A new check at the floorplan (``flow/hde_top/check_feeds.tcl``) fails on any TopMetal1 piece without a TopMetal2 via
  of its own rail, except under a spine of the other rail (9 VDD and 10 VSS pieces, whose rows take that rail along
  their Metal1 rails from beside the spine). On the fifth pass's floorplan it fails with 68 VSS pieces; its bad case
  in CI drops the channel's VSS vias.
* Clock pins (``adeeb1d``): the repair stage gives every register on a clock net with any pin over the slew bound its
  own sg13g2_buf_2 (2.6 fF of input, against 2.8 fF for a register's clock pin and 8.6 fF for the sg13g2_buf_8 of the
  fifth pass), so no register left on the net sees more load.
* Antennas (``59b0bee``, ``a4c44ad``): a diode beside the first gate of each top input port before global routing,
  and the repair on the top's global routes back on, with a 30% margin. GRT-0232 had a cause: the kit's decap cells
  are of class CORE SPACER, so the repair's own legalization took them for fillers (DPL-0037) and legalized all
  14,944 of the top's movable cells, and the rerouting that followed overflowed. With every placed cell locked around the repair, a trial on the
  fifth pass's routed top placed only the diodes (12) and left 0 violations on the global routes.
* Flat timing (``615e3e8``): see Flat timing below.
* Fix stage (``ecb37f5``), at both levels after the repair stage: see Lane.
* ECO hooks (``1596bcc``, not yet built): see Not done.

Lane
----

The fix stage (``flow/lib/eco_fix.tcl``, ``ecb37f5``) ran on the lane's routed and repaired database of the fourth
pass, at 4 threads, then the final stage, the GDS and the views; the script's one change after the run renamed a
variable whose default the run used. Each round extracts a copy of the database in a session of its own, reads it with
sign-off's capacitance scaling (1.12 slow, 0.88 fast), checks antennas, slew and load, and routes only the nets that
its edits change::

    round  antenna    load       setup (ns)         hold (ns)          seconds
    1      6 -> 1     1 -> 1     0.020 -> -0.036    0.027 -> 0.028     584
    2      1 -> 0     1 -> 0     -0.036 -> 0.002    0.028 -> 0.028     486

Round 1 put 9 diodes, bank 2's ``A_BIST_CLK`` delay net and its ``A_DIN[33]`` and ``A_DIN[42]`` nets among them (below
the SRAM, since its pins face down), and made ``u_bank_read.data_q[4]`` an ``sg13g2_sdfrbpq_2``. Its rerouted
``A_DIN[42]`` ran 180 um beside the residue check's slowest net and took setup to -0.036 ns. Round 2 sized up two cells
on that path and added 1 diode. 23 nets were rerouted on purpose, and the router rewrote 426 in all: a plain detailed
routing of the unchanged database already rewrote 348 (its 288 clock nets with a non-default rule among them) before it
settled at 0 violations.

Lane sign-off (``signoff run signoff/hde_lane.toml -j 6 --record``, ``build/signoff/hde_lane_p6``, on the lane fill
that the sixth pass's top holds): **SIGNOFF PASS**, 29 checks passing. A first run on the same files, stopped partway, showed the
antenna and load checks passing and failing only on their pending rows, which were then removed.

==============================  =====================  =====================
Lane                            fifth pass             sixth pass
==============================  =====================  =====================
Verdict                         OPEN, 27 passing       PASS, 29 passing
Antenna                         6 nets, worst 466.72   0 nets
Capacitance, slow corner        307.1 fF at a flop     60.56 fF at an SRAM output (limit 64)
Setup (func, slow)              +0.020223 ns           +0.001526 ns
Hold                            +0.026517 ns           +0.027594 ns
Static drop, VSS / VDD          0.12%                  0.103% / 0.115% (limit 0.6%)
Power (workload, typical)       53.02 mW               53.03 mW
TopMetal2 fill                  29.03%                 28.81% (windows 27.96 to 29.98%)
==============================  =====================  =====================

The setup margin is thin: +0.0015 ns on ``capture_q[1]`` into ``check_fail``. The fix stage aimed 0.03 ns above its
floor and its rerouting took most of it.

Top
---

The top was built from synthesis on the lane's views of the fourth pass (their only change since is the lane's
timing views, redone after the fix stage, which moved the lane's arcs by about 1 ps), with the commits up to
``a4c44ad``, and the fix stage of ``ecb37f5``. Its final stage and GDS ran again after the fix stage, on the lane's new
GDS.

* Floorplan: the feed check passes (9 VDD and 10 VSS TopMetal1 pieces under a spine of the other rail, none other
  without a via), 5 floating VSS pieces dropped. The flow's own drop analysis on the placed top (default activity,
  without the lanes' power) reads VSS 0.65% and VDD 1.11% where the fifth pass's placed top read 30.66% and 1.04%: its
  worst VSS instances were the spare cells at the channel's west end (85 to 100 um), the farthest from any VSS via.
* Placement: 4 cells in the keep-out after global placement (3 after the first, port-less one), 82 over a lane or bank
  macro, and 109 after the resizer's buffers; legalization moved cells by up to 278.7 um (a repair buffer over lane 2 to
  the vertical channel), as in the fifth pass. The keep-out is a hard blockage, but global placement stops at its
  density overflow target with some cells over it. Not changed in this pass.
* Global routing: no overflow; flow mode setup -0.727 ns, hold -0.211 ns; 606 diodes before it (the lanes' edges and,
  new, the input ports' first gates).
* Repair stage: before repair setup -0.403 and hold -0.193 ns (flow mode). 31 registers on 6 clock nets got their own
  sg13g2_buf_2 (the spares' tree nets), 29 nets on 72 setup paths were strengthened, 203 hold buffers and 114 decap
  cells added. The antenna repair on its global routes found 42, then 17 violations and inserted 22 diodes, with no
  GRT-0232; detailed routing then left 29 nets over, whose diodes and a whole new routing (with 3 more diodes on the
  global routes) left 13. After the stage: setup -0.384 ns and hold +0.009 ns (flow mode, whose worst setup endpoint is
  a ``scan_en`` path that no sign-off mode times).
* Fix stage: 13 antenna nets to 0 in one round (13 diodes, 13 nets rerouted, 430 s); no pin over slew or load with
  sign-off's scaling. Setup -0.534 to -0.533 ns in flow mode, hold +0.020 to +0.011 ns.
* Fill: the lane's TopMetal2 fill lies under the top's straps at all four lanes (44.09% of the lane under them; 49.65% at
  the fifth pass's offset), and the top's fill check passes.

.. image:: sixth_pass_hde_top.png
   :width: 600

Top sign-off (``signoff run signoff/hde_top.toml -j 9 --record``, ``build/signoff/hde_top_p6``): SIGNOFF FAIL, 22
checks passing. Five checks failed only on pending rows that named failures the run no longer found (antenna, load,
clock slew, the TopMetal2 notches, drop); their rows were removed, and those checks alone then passed
(``build/signoff/hde_top_p6_rows``, SIGNOFF PARTIAL with all five passing). The run started before the lane's run had passed, so ``lvs`` (the lane
inside) and ``levels`` could not judge the lane, and power and drop read the top without the lanes; after the lane's
PASS they ran again (``--only power,ir,levels,lvs``, ``build/signoff/hde_top_p6_power``)::

    power        238.33 mW, each lane with the 53.03 mW of its own run
    ir           VDD 0.79% (9.47 mV), VSS 0.55% (6.60 mV), against 1.0%
    lvs          passes, the lane included
    levels       the lane's run says PASS on the lane GDS that the top holds

Open::

    slack        setup -0.55215 ns in func and mbist: scan_in[9] into u_map_rx.fifo_word_q[3][56]/SCD, where the
                 hold delay cell hold8485 (sg13g2_dlygate4sd3_1) beside the pin drives 232 fF at 1.46 ns of slew
                 (1.95 ns); the path's hold at the fast corner is +1.047 ns. -0.1747 ns in func on
                 u_scheduler.table_index[2] into bc_data[0], through an sg13g2_buf_1 at 200 fF (1.01 ns) and an
                 sg13g2_a221oi_1 at 83 fF (1.43 ns)
    drc          metal1_pin_Offgrid, 16,384 markers, the kit's SRAM pin inside the lanes (tool: row)

Hold is +0.0115 ns (fast corner), clock slew 124 ps at worst, no pin over slew, load or fanout, 0 antenna nets, and no
TopMetal2 marker. The repair stage strengthens slow drivers on setup paths before its hold repair, and in flow mode
only; the fix stage's setup guard starts from flow mode's worst slack (-0.534 ns, on a ``scan_en`` path that no
sign-off mode times), so it guarded nothing at the top. The fifth pass's ``m_res_tready`` miss is gone.

===============================  ==========================  ==========================
Top                              fifth pass                  sixth pass
===============================  ==========================  ==========================
Setup (func, slow)               -0.199 ns                   -0.552 ns
Hold                             +0.1295 ns                  +0.0115 ns
Static drop with the lanes       VSS 2.07%, VDD 0.78%        VSS 0.55%, VDD 0.79%
Antenna nets                     18                          0
DRC other than the tool: row     12 TM2.b, 5 TM2Fil.c        none
Slew over the limit              1 net (2.731 ns)            none
Clock slew, worst                217 ps                      124 ps
Power with the lanes             238.27 mW                   238.33 mW
===============================  ==========================  ==========================

Top, second fix
---------------

The fix stage now times a sign-off mode where one is named (``ECO_FIX_SDC``), and where setup is under its floor it
first strengthens the drivers over 0.4 ns of slew on the failing paths: the next of 4, 8, 16 or 2 times the drive, or a
buffer after a cell with no stronger twin (``ceaa126``). The top's stage times ``func`` with a floor of 0. Run again on
the top's repair-stage output (8 threads, 379 s)::

    round  antenna    load       setup (ns)         hold (ns)          seconds
    1      13 -> 0    0 -> 0     -0.511 -> 0.050    0.020 -> 0.005     379

It put an sg13g2_buf_8 after ``scan_in[9]``'s hold cell and after the scheduler's ``_09498_`` (an sg13g2_a221oi_1,
which has no stronger twin), made the scheduler path's three placement buffers sg13g2_buf_4 and two of its gates
twice as strong, sized one more cell, and put the 13 diodes of the first fix; 29 nets were rerouted. The final stage,
the GDS and the top's fill ran again; the lane's fill did not change, since the top's TopMetal2 did not.

Top sign-off, second run (``signoff run signoff/hde_top.toml -j 8 --record``, ``build/signoff/hde_top_p6b``, after
the setup row was taken out of ``signoff/pending``): **SIGNOFF PASS**, 30 checks passing. A first start of this run
had read the pending list before the setup row went, and was stopped.

* slack: setup +0.00141 ns in ``func`` and ``mbist`` (``m_res_tready`` into ``u_result_buffer.skid_count_q[2]``),
  hold +0.005456 ns at the fast corner (``u_map_rx.fifo_word_q[5][60]`` into a scan input of the map receiver).
* drc: passes every rule. Sign-off 1.6d takes the lane, whose own run passed DRC on the same GDS, as a black box, so
  the kit's off-grid SRAM pin inside the lanes is no longer counted at the top; the ``tool:`` row's fault is no longer
  seen and the row was removed (``scripts/pin_grid.py`` still passes).
* ir: VDD 0.78967% (9.48 mV) and VSS 0.54975% (6.60 mV) with 238.33 mW, the lanes' own power included.
* levels and lvs: pass, the lane's run saying PASS on the lane GDS that the top holds.
* antenna 0 nets, electrical and clocks pass (clock slew 124 ps at worst).

==============================  ==========================  ==========================  ==========================
Top                             fifth pass                  sixth pass, first run       sixth pass, second run
==============================  ==========================  ==========================  ==========================
Verdict                         FAIL, 22 passing            FAIL, 22 passing            PASS, 30 passing
Setup (func, slow)              -0.199 ns                   -0.552 ns                   +0.0014 ns
Hold                            +0.1295 ns                  +0.0115 ns                  +0.0055 ns
Static drop with the lanes      VSS 2.07%, VDD 0.78%        VSS 0.55%, VDD 0.79%        VSS 0.55%, VDD 0.79%
Antenna nets                    18                          0                           0
DRC                             16,401 markers              16,384 (tool: row)          none
Slew over the limit             1 net (2.731 ns)            none                        none
Clock slew, worst               217 ps                      124 ps                      124 ps
==============================  ==========================  ==========================  ==========================

Own checks
----------

On the second top (``OWN_ONLY=1 SIGNOFF_JOBS=3 FLAT_SIGNOFF_LANE=build/signoff/hde_lane_p6
FLAT_SIGNOFF_TOP=build/signoff/hde_top_p6b scripts/signoff.sh`` at ``e8cf551``): every step passes, 17 of 17.

* flat timing: passes in every mode and corner: setup +0.002 ns (slow, ``func`` and ``mbist``), hold +0.163 ns slow
  and +0.005 ns fast; across the lanes' edges +0.215 and +0.172 ns; between ``clk`` and ``reg_clk`` +0.694 and
  +0.247 ns. No SPEF line unread and no driver annotated in part.
* strict antenna deck: passes, 8 items, 2 gates over 200 and none above 220.
* layout, scan shift, four-state reset, the ``scan_in`` proof, the pin grid, the fill tests and every bad input pass.

On the first top (the same command on ``build/signoff/hde_top_p6`` at ``3c2ef59``): 16 steps pass, 1 fails (flat
timing).

* layout: lane utilization 52.74%; top decap in all 712 squares (worst 3.26%), spares 7.33% (worst 115.1 um), keep-out
  280 by 2,043.97 um (5.00%). Scan shift (lane 2 chains, 3,920 flops; top 10 chains, 17,893 flops), four-state reset
  and every bad input pass.
* flat timing: FAIL on setup, -0.242 ns in ``func`` and ``mbist`` at the slow corner, on the two top paths of the
  top's sign-off (the flat session counts a port budget from the mean clock arrival over the whole design, so
  ``scan_in[9]`` reads -0.242 there against -0.552 ns). Inside the lanes no path misses. Hold +0.163 ns slow and
  +0.011 ns fast; across the lanes' edges +0.209 and +0.166 ns; between ``clk`` and ``reg_clk`` +0.688 and
  +0.244 ns. No SPEF line unread and no driver annotated in part.
* strict antenna deck: passes, 8 items, 2 gates over the limit of 200 (worst 202.0 on Metal4 at 3840, 517 um), none above
  220 (the fifth pass had 50 above 220, worst 489.0). The port diodes, the repair on the global routes and the fix
  stage are the changes behind it; which of them counts most was not measured.
* pin grid: passes, no design pin shape off the 5 nm grid.

Flat timing
-----------

The fifth pass's flat check missed setup by 0.309 ns inside every lane on a path that the lane's own run timed at
+0.020 ns. Reported in both sessions with the clocks expanded, the paths differed only in their cell delays: every gate
was 4 to 8% slower in the flat session, which read the kit's own standard-cell Liberty (revision 0.1.4), while the flow
and sign-off read the flow platform's copy (0.1.3). The lane alone with the kit's revision reads -0.309 ns to the
picosecond; clock latency and slew at the lane's pin fall on the shared clock path and cancel in the pessimism
removal, and both SPEFs carry the same 1.12 scaling. The 108 drivers annotated in part were the antenna diodes: the
flow's ``6_final.v`` leaves them out (207 in the lane, 591 at the top), while sign-off's SPEF names their pins, and
the reader dropped the parasitics beyond each. The check now reads the flow's Liberty and sign-off's own netlists, and
fails on any unread SPEF line; a lane netlist without its diodes is its new bad case (3,824 unread lines). The lane's
own run is not too kind: the top delivers the clock to the lanes within 9 ps of the slew the lane's run assumes.

Tests
-----

The bench gained a race case for the framing error (a stray map beat swept from 0 to 7 core cycles into a write of
one that clears it) and a reset-state check of the registers after each of the 32 reset trials; each failed on its bad
case (``tests/cases/framing_clear_wins.patch``, ``tests/cases/framing_error_no_reset.patch``, run by hand, not in CI).
The race case showed that a set in the first core cycle of the clear's register cycle is cleared, which the interface
now states. The mutants' verdicts are unchanged (lane 26 of 30, top 27 of 30, control 17 of 20). Hierarchical
references into the design are not allowed in the bench and do not exist in the mutants' flattened netlists, and the
survivors cannot be reached from the ports:

* ``sample_first``, ``output_tag`` and ``drive_tag`` never reset: they load 0 on the clock edges inside every legal
  reset, and ``sample_first`` travels only with a reset valid bit.
* ``g_geometry[11].column_q`` and ``g_pad[18].height_q`` never reset, ``fill_bank_q`` never reset: each is written
  before it is first read.
* the inverted clock at ``g_disc[35]``'s gate: the entry loads the same data half a cycle earlier, and the tables change
  only between frames, when no site reads them.
* ``pad_second`` and ``go`` stuck as conditions: both reload an unchanged value.
* the BIST settle constant: ``done`` rises two cycles earlier, which the specification does not fix.

Not done
--------

* One ``make signoff`` from an empty build folder: the lane's database is the fourth pass's routing through this
  pass's fix stage, and the top's build predates ``1596bcc`` and ``e8cf551``.
* The metal-only ECO: its script, patches and configuration were written and run once on a copy of the fifth pass's
  top (base layers XOR-clean, ``frozen`` passing, 9,972 nets rewritten by the detailed router), but that top had lost
  three of the ECO's five hooks (``res_overflow``'s register, the status write's bit 2 register and the reserved
  bit's tie net) to the floorplan's dead-logic removal and tie repair, and so has the sixth pass's top. ``1596bcc``
  and ``e8cf551`` keep them (the cells and nets held through the floorplan, then all but the tie net released before
  scan replacement, the clock tree and the supply connection, each of which passes over held cells), and CI checks
  them on the placed top; a trial build through placement keeps all five. The ECO waits for that build.
* The keep-out at placement.
* Release 1.0. The release bars were run on both sixth pass databases: ``signoff run signoff/hde_lane.toml --release``
  (``build/signoff/hde_lane_release``) and ``signoff run signoff/hde_top.toml --release``
  (``build/signoff/hde_top_release``) both give SIGNOFF PASS, with 30 and 31 checks passing.

Next
----

* Build both levels from an empty build folder with ``make signoff``, the top with its hooks kept, and give the fix
  stage more room than 0.03 ns, since setup (+0.0014 ns at the top, +0.0015 ns in the lane) and hold (+0.0055 ns)
  came out thin.
* The ECO on that top, its sign-off and the views, then release 1.0.
