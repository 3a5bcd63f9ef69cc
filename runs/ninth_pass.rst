Ninth pass: the keep-out at global placement, and one uninterrupted make signoff
================================================================================

Two changes since the eighth pass, then one ``make signoff NUM_CORES=8`` on a clean clone of ``ddbfed2`` with an
empty build folder: both levels to filled GDS, the metal-only ECO on the rebuilt top, the sign-off command on all
three through ``scripts/signoff.sh``, every own check, and the hand-off views. Figures are at the slow corner
(1.08 V, 125 C) unless named; ``func`` is the sign-off mode.

Keep-out at global placement
----------------------------

The eighth pass's placement report (``scripts/placement_report.tcl`` on that run's top)::

    Keep-out: x 4003.0 to 4273.0, y 628.5 to 2661.1 um
    Cells overlapping the keep-out after global placement: 31
    Deepest overlap: 41.8 um; their largest legalization move: 52.4 um

The keep-out is a hard placement blockage with its rows cut. The global placer counts it as occupied area, so its
density spreading pushes cells out of it, but the spreading stops at the placer's overflow target (10%) with some
cells still over the edges. Listed by place, 28 of the 31 are registers, tie cells and gates of the map receiver
and the scheduler that reach over the west edge by less than their own width (at most 9.7 um), one inverter
(``_08482_``) reaches 1.6 um over the south edge, and two are buffers of the placer's timing-driven repair standing
inside (``place6707`` 41.8 um from the south edge at the south-west corner, ``place6458`` 31.5 um from the west
edge). The placer's bins are 8.3 by 5.2 um: the shallow overlaps are about one bin deep, the two buffers several.

Two attempts, each judged on the top's global placement from the eighth pass's floorplan (``3_2_place_iop.odb``) at
8 threads:

1. A halo for global placement alone: a second hard blockage 60 um wider to the west and the south, put in before
   global placement and taken out after it. Two cells still ended in the keep-out, and deeper than before
   (``u_scheduler.bc_data[8]`` 76.5 um in, moved 98.8 um by legalization), since the halo only moves the edge at
   which the spreading stops; it also changes the placement of the whole east column. Not taken.
2. At the end of the global placement stage (``POST_GLOBAL_PLACE_TCL``, ``flow/hde_top/keepout_snap.tcl``), each cell
   that overlaps the keep-out is moved to the nearest place just outside it, west or south::

       Keep-out after global placement: 31 cells moved out, the farthest by 41.8 um

   The repair after global placement then reads the cells where legalization will put them. The repair's result
   differs from the eighth pass's only in the positions of those 31 cells, and the legal placement
   (``3_5_place_dp.odb``, ``3_place.odb``) is byte for byte the eighth pass's (MD5 ``753ec3fc...``), so every later
   database is the same. Taken (``25dcec8``).

``make check-placement-top`` (run by ``make top`` after the clock tree, by ``make place-top`` and in CI) now fails on
any cell of the global placement in the keep-out, and prints the largest legalization moves. With one cell moved
5 um into the keep-out (``tests/cases/keepout_cell_gp.tcl``) it fails, and on the eighth pass's global placement it
fails with 31 cells. This run's top::

    Largest legalization moves (Manhattan, um):
      279.9  wire8205 (sg13g2_buf_8) from (1590.4, 856.4) to (1868.2, 854.3)
    PASS: no cell overlaps the keep-out after global placement

The largest legalization move, 279.9 um, is unchanged: seven ``sg13g2_buf_8`` that the repair after global
placement puts on lane 2's and lane 0's outputs over lane 2, which legalization takes to the vertical channel.

.. image:: ninth_pass_keepout_before.png
   :width: 200

.. image:: ninth_pass_keepout_after.png
   :width: 200

The two pictures show the keep-out's south-west corner (x 3,930 to 4,090 um, y 590 to 800 um) after global
placement, in the eighth pass and in this run (``flow/lib/save_image.tcl`` with ``IMAGE_AREA`` on
``3_3_place_gp.odb``). The keep-out is the empty part on the right above the south rows; in the first picture the
two repair buffers stand inside it and cells reach over its edges.

The order of a drop and a clear
-------------------------------

The bench cannot aim a drop at a clear's core cycle: the ports show neither when a result is dropped nor how long a
result takes from the lanes to the result buffer, and the bench may not reach inside the design. The ECO's sign-off
configuration now plants a fault (``tests/cases/eco_overflow_clear_wins.patch``) in which the clear wins over a drop
in the same core cycle, and the ``rtl`` proof of the ECO's final netlist must fail against it. Run on the eighth
pass's ECO (``signoff run signoff/hde_top_eco.toml --only faults``, 210 s)::

    overflow_clear_wins  caught by rtl:registers: 1 of 2228 registers' next states differ from the RTL:
                         u_regs.status_reserved_rdata_q

The register named is the bit's read-data register, whose next state reads the bit's flop. The netlist's bit thus
holds the order that the interface specification gives (a drop wins), by proof and not by simulation.

How the run went
----------------

============================================  ========  ========
Step (``make signoff``)                       ended at  minutes
============================================  ========  ========
start, empty build folder                     13:53
lane synthesis and placement                  13:56     3
lane tree, global and detailed routing        14:17     21
lane repair stage and fix stage               15:01     44
lane final stage, GDS and views               15:03     2
top synthesis, tree and global routing        15:10     7
top detailed routing                          15:23     13
top repair stage                              15:47     24
top fix stage, final stage and GDS            15:55     8
fill of the lane and the top                  15:58     3
ECO: patched synthesis, ECO stage, GDS, fill  16:06     8
lane sign-off                                 16:30     24
top and ECO sign-off, side by side            17:09     39
own checks                                    17:51     42
views                                         17:53     2
============================================  ========  ========

``make signoff`` ended with exit status 0 after 3 hours 59 minutes (the eighth pass: 4 hours 24 minutes). The final netlists and DEF files of
the lane, the top and the ECO equal the eighth pass's, header lines aside; the top's placed database is the same
file, and the fix stages' tables agree apart from run times. The clone lies outside the project's parent folder, so
``lock`` had nothing to compare (N/A); ``signoff lock`` in the project's own checkout finds the copies equal.

Sign-off
--------

* ``hde_lane`` (``build/signoff/hde_lane``): **SIGNOFF PASS**, 29 checks passing (lock, frozen, rebuilt, levels and
  faults not applicable), ``record`` compared against the sixth pass's recorded lane figures and passing.
* ``hde_top`` (``build/signoff/hde_top``): **SIGNOFF PASS**, 30 checks passing (lock, frozen, rebuilt and faults not
  applicable), ``record`` compared and passing.
* ``hde_top_eco`` (``build/signoff/hde_top_eco``): **SIGNOFF PASS**, 32 checks passing (lock and rebuilt not
  applicable). ``faults`` passes both items: the bit made not sticky fails the bench's backpressure run, and the
  clear-wins order fails ``rtl:registers`` at ``u_regs.status_reserved_rdata_q``.

==============================  ===========================  ===========================  ===========================
Figure                          ``hde_lane``                 ``hde_top``                  ``hde_top_eco``
==============================  ===========================  ===========================  ===========================
Verdict                         PASS, 29 passing             PASS, 30 passing             PASS, 32 passing
Setup (slow)                    +0.067118 ns                 +0.007975 ns                 +0.012347 ns
Hold (fast)                     +0.053515 ns                 +0.087773 ns                 +0.084015 ns
Power (workload, typical)       53.00 mW                     238.47 mW                    238.48 mW
==============================  ===========================  ===========================  ===========================

Every figure equals the eighth pass's. After this run, a recording run (``signoff run signoff/hde_lane.toml --record``,
SIGNOFF PASS, 29 checks) on the eighth pass's lane, the same database, renewed the lane's rows of
``runs/signoff.csv`` (``f9a86d4``): setup 0.001526 to 0.067118 ns, hold 0.027594 to 0.053515 ns, power 53.026 to
53.001 mW, cell area 576,613 to 576,698 um2, wire length 1,964,920 to 1,963,670 um.

Own checks
----------

``scripts/signoff.sh`` ran them after the sign-off runs: every step passes, 22 of 22, of which 19 are own checks
(``build/own_checks``)::

    pass  signoff_lane (1459 s)            pass  scan_in_lane (2 s)
    pass  signoff_top (2285 s)             pass  scan_in_top (1 s)
    pass  signoff_eco (2369 s)             pass  scan_in_lane_bad (1 s)
    pass  layout_lane (6 s)                pass  scan_in_top_bad (2 s)
    pass  layout_top (9 s)                 pass  flat_timing (153 s)
    pass  layout_bad_inputs (75 s)         pass  flat_timing_bad_inputs (71 s)
    pass  scan_shift_lane (43 s)           pass  strict_antenna (1041 s)
    pass  scan_shift_top (380 s)           pass  fill_antenna_bad_inputs (123 s)
    pass  scan_shift_bad_inputs (101 s)    pass  pin_grid_top (50 s)
    pass  four_state_top (56 s)            pass  base_xor_eco (88 s)
    pass  four_state_bad_inputs (53 s)     pass  base_xor_eco_bad_input (211 s)
    own checks and sign-off: 22 passed, 0 failed

* layout: lane utilization 52.74%, decap in all 745 squares (worst 3.58%), spares 2.40% (worst 121.8 um); the top's
  keep-out empty of instances and of Metal1 to Metal5.
* flat timing, every mode and corner::

      mode   corner setup WNS    setup TNS  hold WNS     hold TNS     lane hold  clk-reg hold  result
      func   slow      0.008        0.000     0.114        0.000         0.236         0.799  pass
      func   fast      2.373        0.000     0.068        0.000         0.175         0.275  pass
      shift  slow      3.624        0.000     0.114        0.000         0.236         0.799  pass
      shift  fast      4.336        0.000     0.068        0.000         0.175         0.275  pass
      mbist  slow      0.008        0.000     0.114        0.000         0.236         0.799  pass
      mbist  fast      2.373        0.000     0.068        0.000         0.175         0.275  pass

* strict antenna deck on the top's filled GDS: 16 items, 4 over the kit's limit, none failing (none above 220); the
  items' values equal the eighth pass's, worst 200.84.
* every bad input fails as planted.

Views
-----

``make views`` (8 threads) wrote the views of ``hde_lane``, ``hde_top`` and ``hde_top_eco`` into ``build/views``
(174, 171 and 235 MB), as in the eighth pass.

Release bars
------------

``signoff run --release`` on the same databases, each in a folder of its own, started by hand once the sign-off runs
had passed: ``hde_lane`` SIGNOFF PASS (29 checks); ``hde_top`` SIGNOFF PASS (30 checks);
``hde_top_eco`` SIGNOFF PASS (32 checks), with both of its faults caught.

Not done
--------

* The top's setup margin: +0.0080 ns (ECO +0.0123 ns), and the ECO's clock slew: 148.28 ps against 150 ps at
  ``spare_17_flop0``.
* The largest legalization move at the top, 279.9 um, of the lane-output buffers put over lane 2: not changed.
* The ECO's bench does not aim a drop at a clear's core cycle; the order is proved through the ``rtl`` check and its
  planted fault instead.
* The mutant survivors listed in the sixth pass's record.
