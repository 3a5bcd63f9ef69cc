Trial placement
===============

This run took both levels from the full RTL through global and detailed placement at 8.696 ns, from a clean
checkout of commit ``e9e75da``, with ``make place-top NUM_CORES=8``. It decided that both levels are within the
trial target of -0.43 ns of setup slack at the slow corner, so that the RTL needs no pipeline change before the first
full pass.

The first synthesis of the full RTL (Yosys, flat, typical library, without ABC's buffers) gave 21,024 cells a lane at
two headings per pass and 25,703 at three, against the planned 17,000, so ``HEADINGS_PER_PASS`` stays at 2. The top's
own logic gave 7,870 cells against 12,000. The flow's synthesis, which maps for delay at the slow corner, gave 25,610
and 9,079 without buffers.

The timing is taken in one OpenROAD session for each mode, with ideal clocks, the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) libraries, 5% derates and 0.25 ns of setup uncertainty. The tool's summary lines::

    Timing of mode func on 3_place: setup slow 0.188, hold slow -0.502, setup fast 2.587, hold fast -0.207, tns slow 0.000
    Timing of mode func on 3_place: setup slow 0.043, hold slow -0.525, setup fast 2.498, hold fast -0.224, tns slow 0.000

The first line is the lane and the second the top. The lane's worst setup path runs from the slot counter
``u_ctrl.slot[0]`` to the disc walker's ``next_span_q``, through 27 cells. An earlier lane RTL had two worse paths,
the evaluator's plane-set select (-0.564 ns) and the residue check OR tree (-0.238 ns); timing repair after placement
closed both. The top's worst path runs inside the map receiver, from the pin registers into the FIFO.

Every hold miss is at an SRAM input: the lane's shared ``A_DIN`` register into bank 1, and the BIST data into result
bank 1 at the top. The macros need about 1 ns of hold at the slow corner, which the clock tree and hold repair must
give. A trial clock tree on the lane alone gave +0.007 ns of setup and +0.030 ns of hold after 231 hold buffers, so the
hold cost in the plan is not exceeded.

=====  ======  ======  ============  =========================  ===============
Level  Setup   Hold    Placed cells  Utilization                Floorplan check
=====  ======  ======  ============  =========================  ===============
lane   +0.188  -0.502  28,767        48.3% placed, 52.0% fcst.  pass
top    +0.043  -0.525  12,234        84.7%, mostly macros       pass
=====  ======  ======  ============  =========================  ===============

.. image:: trial_placement_hde_lane.png
   :width: 600

.. image:: trial_placement_hde_top.png
   :width: 600

The outlines were then derived again from this area (lane die 1,854.72 by 1,236.06 um, top 4,283 by 2,672 um), the
asynchronous bounds were made to follow each mode's core period, and CI placed both levels again from a clean
checkout of ``5cb2797``. The lane did not change. The top read -0.009 ns of setup slack (TNS -0.014 ns) and -0.303 ns
of hold, inside the trial target, with its worst path from the map receiver's pin registers into its FIFO::

    Timing of mode func on 3_place: setup slow -0.009, hold slow -0.303, setup fast 2.488, hold fast -0.138, tns slow -0.014

.. image:: trial_placement_hde_top_5cb2797.png
   :width: 600

Not checked in this run: routing, the clock trees of the top, parasitics, IR drop, DRC and LVS. The top was timed
against a lane view written before the lane's clock tree, so its slack is an estimate. Global placement leaves about
40 cells of the top inside the keep-out, which the legalizer moves out only because its largest move is 600 um.
