Eighth pass: one uninterrupted make signoff
===========================================

``make signoff NUM_CORES=8`` ran once, without a stop, on a clean clone of ``31e9ecf`` with an empty build folder. It
rebuilt both levels to filled GDS, built the metal-only ECO on the rebuilt top, ran the sign-off command on all three
through ``scripts/signoff.sh``, ran every own check, and wrote the hand-off views. Figures are at the slow corner
(1.08 V, 125 C) unless named; ``func`` is the sign-off mode.

How the run went
----------------

============================================  ========  ========
Step (``make signoff``)                       ended at  minutes
============================================  ========  ========
start, empty build folder                     08:20
lane synthesis and placement                  08:24     4
lane tree, global and detailed routing        08:43     19
lane repair stage and fix stage               09:24     41
lane final stage, GDS and views               09:27     3
top synthesis, tree and global routing        09:36     9
top detailed routing                          09:52     16
top repair stage                              10:18     26
top fix stage, final stage and GDS            10:26     8
fill of the lane and the top                  10:30     4
ECO: patched synthesis, ECO stage, GDS, fill  10:39     9
lane sign-off                                 11:06     27
top and ECO sign-off, side by side            11:56     50
own checks                                    12:42     46
views                                         12:44     2
============================================  ========  ========

The flow's logs equal the seventh pass's line for line, apart from paths and run times: the repair stages' summaries
(lane setup +0.328 ns and hold +0.060 ns, top -0.195 ns and +0.085 ns in flow mode), both fix stages' tables, the ECO
stage's lines and its timing report. The final netlists and DEF files of the lane, the top and the ECO equal the
seventh pass's, header lines aside, and so do the fill reports apart from their run times. So the seventh pass's
databases, which stopped twice on the way, are what its committed scripts give in one run at 8 threads.

The sign-off runs now come from ``scripts/signoff.sh``: the lane's first, since the top's ``levels`` check reads its
verdict, then the top's and the ECO's side by side at 6 jobs each (``31e9ecf``). The clone lies outside the project's
parent folder, so ``lock`` had nothing to compare (N/A); ``signoff lock`` in the project's own checkout finds the
copies equal.

Sign-off
--------

* ``hde_lane`` (``build/signoff/hde_lane``): **SIGNOFF PASS**, 29 checks passing (lock, frozen, rebuilt, levels and
  faults not applicable), ``record`` compared and passing.
* ``hde_top`` (``build/signoff/hde_top``): **SIGNOFF PASS**, 30 checks passing (lock, frozen, rebuilt and faults not
  applicable). ``record`` is compared and passes: the seventh pass's recording run wrote the figures that this run
  measures again.
* ``hde_top_eco`` (``build/signoff/hde_top_eco``): **SIGNOFF PASS**, 32 checks passing (lock and rebuilt not
  applicable): ``frozen`` (base layers, pins, outline, TopVia2 and TopMetal2 unchanged), ``goals`` (no cell added,
  removed, moved or resized) and ``faults`` (the bit made not sticky fails the bench) among them.

==============================  ===========================  ===========================  ===========================
Figure                          ``hde_lane``                 ``hde_top``                  ``hde_top_eco``
==============================  ===========================  ===========================  ===========================
Verdict                         PASS, 29 passing             PASS, 30 passing             PASS, 32 passing
Setup (slow)                    +0.067118 ns                 +0.007975 ns                 +0.012347 ns
Hold (fast)                     +0.053515 ns                 +0.087773 ns                 +0.084015 ns
Static drop, VDD and VSS        0.113%, 0.103% (limit 0.6)   0.795%, 0.549% (limit 1.0)   0.796%, 0.549%
Power (workload, typical)       53.00 mW                     238.47 mW                    238.48 mW
Clock slew, worst (typical)     64.75 ps                     124.96 ps (spare_17_flop0)   148.28 ps (spare_17_flop0)
Mutants, all and control        26 of 30, 18 of 20           27 of 30, 17 of 20           27 of 30, 17 of 20
Timed endpoints                 37,504                       18,581                       18,587
==============================  ===========================  ===========================  ===========================

Every figure equals the seventh pass's. ``runs/signoff.csv`` holds the seventh pass's top and ECO figures and the
sixth pass's lane figures, and ``record`` passed against them at all three.

.. image:: eighth_pass_hde_top.png
   :width: 600

The picture is drawn from this run's final top (``flow/lib/save_image.tcl`` on ``6_final.odb``).

Own checks
----------

``scripts/signoff.sh`` ran them after the sign-off runs: every step passes, 22 of 22, of which 19 are own checks
(``build/own_checks``)::

    pass  signoff_lane (1668 s)            pass  scan_in_lane (2 s)
    pass  signoff_top (2650 s)             pass  scan_in_top (1 s)
    pass  signoff_eco (2948 s)             pass  scan_in_lane_bad (2 s)
    pass  layout_lane (9 s)                pass  scan_in_top_bad (1 s)
    pass  layout_top (13 s)                pass  flat_timing (179 s)
    pass  layout_bad_inputs (107 s)        pass  flat_timing_bad_inputs (93 s)
    pass  scan_shift_lane (58 s)           pass  strict_antenna (1099 s)
    pass  scan_shift_top (393 s)           pass  fill_antenna_bad_inputs (159 s)
    pass  scan_shift_bad_inputs (109 s)    pass  pin_grid_top (58 s)
    pass  four_state_top (62 s)            pass  base_xor_eco (105 s)
    pass  four_state_bad_inputs (65 s)     pass  base_xor_eco_bad_input (277 s)
    own checks and sign-off: 22 passed, 0 failed

* layout: lane utilization 52.74%, decap in all 745 squares (worst 3.58%), spares 2.40% (worst 121.8 um); top
  keep-out 280 by 2,043.97 um (5.00%) with no instance and no Metal1 to Metal5 shape.
* scan shift: lane 2 chains, 3,920 elements; top 10 chains, 17,895 elements, 2,160 cycles. Four-state reset passes.
* flat timing, every mode and corner (179 s)::

      mode   corner setup WNS    setup TNS  hold WNS     hold TNS     lane hold  clk-reg hold  result
      func   slow      0.008        0.000     0.114        0.000         0.236         0.799  pass
      func   fast      2.373        0.000     0.068        0.000         0.175         0.275  pass
      shift  slow      3.624        0.000     0.114        0.000         0.236         0.799  pass
      shift  fast      4.336        0.000     0.068        0.000         0.175         0.275  pass
      mbist  slow      0.008        0.000     0.114        0.000         0.236         0.799  pass
      mbist  fast      2.373        0.000     0.068        0.000         0.175         0.275  pass

* strict antenna deck on the top's filled GDS: 16 items, 4 over 200 (worst 200.8, Ant.b on Metal4 at 449.7,
  641.9 um), none above 220.
* pin grid: no design pin shape off the 5 nm grid.
* base-layer XOR of the ECO against the frozen top: 6 base-layer datatypes, no difference (105 s at 6 threads); with
  one Activ shape of the ECO moved, it fails as it must.
* every bad input fails as planted.

Views
-----

``make views`` (8 threads) wrote the views of ``hde_lane``, ``hde_top`` and ``hde_top_eco`` into ``build/views``
(174, 171 and 235 MB): the filled GDS, the LEF abstract, Liberty and SPEF at the slow, typical and fast corners (each
corner's Liberty in a session of its own), the netlists with and without the physical-only cells, the SDC of each
mode, and the ECO's database.

Release bars
------------

``signoff run --release`` on the same databases, each in a folder of its own (``build/signoff/hde_lane_release``,
``hde_top_release``, ``hde_top_eco_release``), started by hand beside the run's own checks once its sign-off runs had
passed: SIGNOFF PASS for all three, ``hde_lane`` with 29 checks passing, ``hde_top`` with 30 and ``hde_top_eco`` with
32. The kit's extra rules were not run at the top, since the command leaves them out of a release of over 10,000
cells.

Placement at the top
--------------------

``scripts/placement_report.tcl`` reads the top's placement stages of this run (the same as the seventh pass's)::

    Keep-out: x 4003.0 to 4273.0, y 628.5 to 2661.1 um
    Cells overlapping the keep-out after global placement: 31
    Deepest overlap: 41.8 um; their largest legalization move: 52.4 um
    Largest legalization moves (Manhattan, um):
      279.9  wire8205 (sg13g2_buf_8) from (1590.4, 856.4) to (1868.2, 854.3)
      277.3  wire8202 (sg13g2_buf_8) from (1591.2, 883.2) to (1867.2, 884.5)
      277.0  wire8200 (sg13g2_buf_8) from (1595.2, 798.8) to (1867.2, 793.8)

Global placement leaves 31 cells over the keep-out's west and south edges, none more than 41.8 um in, and
legalization moves them out by 52.4 um at most. The largest legalization moves are not at the keep-out: they are
seven ``sg13g2_buf_8`` that the placement stage's repair put on lane 2's and lane 0's outputs (``mbist_fail`` and
``res_data`` bits) over lane 2, which the legalizer then took to the vertical channel, up to 279.9 um away. The
earlier records' 278.5 um is the legalizer's own figure for the same move. The keep-out is a hard placement blockage
with its rows cut, which the global placer reads as a density obstacle, not as a bound; the buffers over the lane come
from a repair that does not see the lane as an obstacle. Neither was changed in this run.

Not done
--------

* The top's setup margin: +0.0080 ns (ECO +0.0123 ns), and the ECO's clock slew: 148.28 ps against 150 ps at
  ``spare_17_flop0``.
* Keep-out at placement: as above, not changed.
* The ECO's bench meets drops and clears only as they fall in the backpressure run; the same-cycle order rests on the
  ``rtl`` and ``equiv`` proofs against the patched RTL.
* The mutant survivors listed in the sixth pass's record.
