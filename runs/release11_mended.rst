Release 1.1 mended RTL: first layout
====================================

The top's RTL was mended at ``6fed8d3`` (the table forward, the register reset's open transfers, the BIST hold and
the BIST status over ``rst_n``) and the BIST enables at ``6e9e43f`` (top and lanes), so ``faf712b``'s candidate
(``release11_candidate.rst``) no longer stands for main. This record gives the first layout of the mended top. It is
not a sign-off candidate: its lane was built from the lane RTL before ``6e9e43f``.

The build
---------

One build folder, from empty, on a clean clone, 8 threads for every step:

* ``make lane NUM_CORES=8`` at ``f255964``, whose lane RTL is release 1.0's and lacks ``6e9e43f``'s change of the
  lanes' ``A_BIST_EN`` register and mode history (the lane's interface is the same).
* ``make -o lane top NUM_CORES=8`` at ``6e9e43f``, on that lane's views: the mended top RTL.

The lane
--------

The lane's repair stage ran its two passes and one antenna round, and its fix stage ended clean after two rounds,
with the figures of the ninth pass's lane on the flow's extraction::

    round  antenna    load       setup              hold               seconds
    1      13 -> 2    1 -> 0     0.055 -> 0.061     0.049 -> 0.053     613
    2      2 -> 0     0 -> 0     0.061 -> 0.059     0.053 -> 0.053     544
    ECO fix: clean after 2 rounds

The top
-------

Synthesis gives 11,084 cells (``faf712b``: 10,964): the held table writes, the channel clears, the returned done and
its wait, and the BIST mode's reset delay. The relay regions, the keep-out (37 cells moved out after global
placement, the farthest by 176.0 um) and the clock tree are as on the candidate. Global routing leaves no overflow,
2,172,124 um of wire, and a worst flow-mode slack of -0.688 ns, on the known path from the map receiver's read
pointer into the scheduler's broadcast register, which the repair stage's 0.6 ns margin covers. The new crossing
from the TAP's synchronized done into ``u_mbist.u_tap_done_sync`` carries six hold delay cells (the ``tck`` tree
arrives 2 to 4 ns before ``clk``'s) and meets its one-period bound by 4.190 ns::

    u_tap.u_done_sync.data_out$_DFF_PN0_/Q   0.307
    hold9345 ... hold9322 (6 x sg13g2_dlygate4sd3_1)
    u_mbist.u_tap_done_sync.stage1$_DFF_P_/D 4.309   data arrival time
                                    8.499   data required time (max_delay 8.696)
                                    4.190   slack (MET)

Detailed routing converged with no violation after 34 iterations in 64 minutes, against 10 iterations in 18 minutes
on ``c4e508d``'s top. From the 12th iteration one to seven violations stayed in stubborn tiles for 20 iterations::

    11031 2860 2845 881 603 354 239 174 147 141 90 90 39 35 35 35 5 8 7 7 7 1 1 1 1 1 1 ... 1 5 0

.. image:: release11_mended_hde_top.png
   :width: 100%

The detail-routed top of ``6e9e43f`` before its repair stage (``flow/lib/save_image.tcl`` on ``5_route_pre_eco.odb``).

The repair stage
----------------

On the detailed routes the flow's extraction reads -0.263 ns of setup and -0.320 ns of hold in flow mode before the
stage's repairs. Its first pass took out the fill, buffered 14 output ports and ``tck``'s first clock net, gave 31
registers a clock buffer of their own, fixed 186 nets over a slew or load limit and 70 squares under 3.5% decap, and
repaired setup (103 endpoints under its 0.6 ns margin) and hold (352 endpoints under 0.15 ns). 1,326 nets changed,
and it routed every net again: 17 iterations to no violation. Its antenna check then found 68 gate pins over a ratio,
and the stage added 68 diodes and routed every net again::

    ECO pass 1: 1326 nets changed; every net is routed again
    10948 2617 2441 376 124 89 54 32 32 15 15 7 3 3 3 3 0
    ECO antenna round 1: 68 gate pins over an antenna ratio after detailed routing
    11331 3380 3065 550 294 ...

That second routing stood at 294 violations after its fifth iteration, about 40 minutes in, when this record
landed; the repair stage's figures after repair, the fix stage, the final database, the GDS and the fill had not
run.

Not run
-------

The sign-off of the lane, the top and the ECO, the own checks, the metal-only ECO on this top, and the views. The
lane must be built again from ``6e9e43f`` for a candidate, and the release run must record its figures
(``SIGNOFF_RECORD=1``) before its ``record`` check can pass.
