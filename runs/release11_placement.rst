Release 1.1 placement: the map relay judged at placement
========================================================

Release 1.1 moves the map pins back to the west edge and carries the map words to the receiver beside the scheduler
through an input stage at the pins and four relay stages (specification, Floorplan, The top). Before routing, the
relay was judged on the placed top: each hop's setup and hold at the slow and fast corners with wires estimated from
the placement (``make report-relay-top``, run by ``make place-top``), the legalization moves, and a global routing of
the placed top. The shift mode's new constraints were first timed on release 1.0's routed top. All placement runs
used 8 threads but the trials, which used 4.

Floorplan trials
----------------

The first floorplan spaced the stages evenly, about 1,000 um apart. The hop from the input stage to relay 0 missed
setup by 1.431 ns at the slow corner: the residue encoders are about 30 gates deep and took most of the period before
1,000 um of wire. Three changes closed it, each judged at placement:

==============================================================  ==========================================
Change                                                          Input stage to relay 0, setup, slow corner
==============================================================  ==========================================
stages about 1,000 um apart                                     -1.431 ns
relay 0 beside the input stage, legalized after the repair      -0.839 ns
relay 0 beside the input stage, legalized before the repair     +0.230 to +0.437 ns
input stage's region at half full instead of 40%                +0.90 ns
==============================================================  ==========================================

Relay 3 first stood in the strip at the east column's foot. The result buffer's output logic there was legalized up
to 240 um away, and a global routing of the placed top overflowed by 2,684. Relay 3 now stands north of the strip in
the gap between the south-east lane and the result banks.

The global placer of this OpenROAD cannot place a group fenced into a small region. With the stages' cells in their
region groups it stopped::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

It counts every site outside a group's region as fixed area, so the free area goes negative for a region smaller than
half the core. The stages' cells are therefore held in their regions through global placement
(``flow/hde_top/relay_place.tcl``), fenced into them before the repair (``relay_fences.tcl``), and the repair's
buffers on their nets join them before legalization (``relay_adopt.tcl``).

The first placement at ``3f8fa38`` stopped in legalization with two faults of the new scripts::

    [WARNING DPL-0004] Placed in rows check failed (7).
     return_u_lane0_mbist_fail_0__head
    [WARNING DPL-0008] Region placement check failed (1).
     place8736

The channel's head buffers were placed from the lanes' edges, not from the channel's row segments, which stop short of
the lanes' halos. A buffer of relay 3's scan net was legalized across its region's east edge, which lay off the site
grid. ``c51c396`` places the head buffers within the row segments and snaps every region inward to the site and row
grid.

Result at ``c51c396``
---------------------

``make place-top NUM_CORES=8`` on a clean clone, the same placement that ``make signoff`` builds from that commit::

    Relay regions: hops of 159, 1230, 1230, 1231, 463 um from the input stage to a FIFO beside the keep-out's south end
    Relay adopt: 398 buffers on the stages' nets joined their regions, 793 other cells moved out, the farthest by 96.7 um, 1 left to the legalizer
    Relay path: 4561 um through pins (0, 88), u_map_input (102, 72), u_map_relay0 (256, 77), u_map_relay1 (1486, 80), u_map_relay2 (2718, 80), u_map_relay3 (3802, 221), u_map_rx (3960, 656)
    Relay setup met on every hop at both corners

=====================================  =======  ===========  ===========  ==========  ==========
Hop                                    Length   Setup slow   Setup fast   Hold slow   Hold fast
=====================================  =======  ===========  ===========  ==========  ==========
``s_map_*`` to the input stage         118 um   +2.858       +4.324       +0.459      +0.159
input stage to relay 0                 160 um   +0.976       +5.374       +0.629      +0.225
relay 0 to relay 1                     1,233    +4.536       +6.712       +1.345      +0.627
relay 1 to relay 2                     1,232    +4.528       +6.700       +1.390      +0.633
relay 2 to relay 3                     1,225    +4.844       +6.880       +1.334      +0.608
relay 3 to the receiver                593      +1.767       +5.711       +0.748      +0.271
readies back, worst hop                         +5.383       +7.186       +0.632      +0.227
input stage to ``s_map_tready``        118 um   +4.789       +5.113       +0.443      +0.156
=====================================  =======  ===========  ===========  ==========  ==========

Slacks are in ns with ideal clocks. The map ports meet their 3.1 ns budgets from the west edge with at least 2.86 ns to spare.
The worst setup path of the placed top is the receiver's FIFO read into the scheduler's broadcast registers, as in
release 1.0, at -0.156 ns (release 1.0's placed top: -0.004 ns on the same path), since the FIFO stands lower, at
(3,960, 656) um against (3,925, 824) um. The path is left to the repair stages after the clock tree and after
routing, whose setup margin is 0.6 ns.

The legalization moves change as planned. Release 1.0 legalized seven lane-output buffers, which the repair had put
over lane 2 on the straight line from the west lanes' pins to their return buffers in the strip, by up to 279.9 um.
With a second return buffer at the head of the vertical channel's south half (``flow/hde_top/lane_returns.tcl``) the
long nets run down the channel, and no repair buffer stands over lane 2. The largest moves are now cells at lane 3's
east edge beside relay 3::

    Largest legalization moves (Manhattan, um):
      170.4  place7050 (sg13g2_buf_1) from (3693.0, 217.8) to (3766.6, 121.0)
      167.7  place8289 (sg13g2_buf_2) from (3677.1, 228.2) to (3752.6, 136.1)
      165.6  output1666 (sg13g2_buf_1) from (4263.9, 47.5) to (4269.1, 207.9)
    PASS: no cell overlaps the keep-out after global placement

The last trial placement ran at ``cfd640e`` with the floorplan scripts that then landed in ``3f8fa38``, less the head
buffers, on 4 threads. Its worst setup path read -0.075 ns, and a global routing of it overflowed by 115 where release
1.0's placed top overflowed by none, all at x 3,600 to 4,283 um and y 0 to 600 um: the gap at the east column's foot,
lane 3's south-east edge and the strip's east end, with overflow 1 in each congested cell and 14% of the tracks used
overall. Nothing there lies along the relay's regions. It was not repeated at ``c51c396``, and detailed routing is
left to ``make signoff``.

Shift mode on release 1.0's top
-------------------------------

The new shift constraints (all three clocks at 40 ns as one group, no exception between ``tck`` and ``clk``) were timed
by ``signoff run --only timing`` on release 1.0's routed top. One endpoint missed, at every corner::

    fail hold/shift/slow_1p08V_125C: -3.8794 ns (at least 0), u_tap.mbist_enable$_DFFE_PN0P_/Q to u_mbist.u_enable_sync.stage1$_DFF_PN0_/D
    fail hold/shift/fast_1p32V_m40C: -1.7839 ns (at least 0), u_tap.mbist_enable$_DFFE_PN0P_/Q to u_mbist.u_enable_sync.stage1$_DFF_PN0_/D

``tck``'s tree reaches only the TAP and arrives 2 to 4 ns before ``clk``'s at the BIST enable's synchronizer. The flow
had the hold exception between the two clocks and never repaired it. ``constraints/hde_top/flow.sdc`` now gives the
flow a minimum delay of 0 from ``tck`` to ``clk`` with the trees' latency counted, as the shift mode times it. In a
repair session on release 1.0's final database, not written back, that path went to +1.110 ns slow and +0.177 ns fast
with nine delay cells. Every other shift path met: across the lockup latches +0.275 ns (``clk`` to ``reg_clk``, fast)
and +21.8 ns (``reg_clk`` to ``tck``); ``scan_out[9]``, counted from ``tck``'s arrival, +0.330 ns fast. The TAP's ports
met their shift budget of 10 ns, and ``sdc``, ``constrained`` and ``exceptions`` passed.

Not run
-------

Clock tree, routing and sign-off of release 1.1 wait for ``make signoff`` at ``c51c396``. The scan shift check's
bad case with the BIST hold bypassing ``test_mode`` was run on release 1.0's netlist with the receiver's pin
registers standing in for the map stages, which that netlist lacks, and failed as planted (511 mismatches in
chain 8).
