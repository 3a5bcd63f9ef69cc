Release 1.1 placement and first top builds: the map relay
=========================================================

Release 1.1 moves the map pins back to the west edge and carries the map words to the receiver beside the scheduler
through an input stage at the pins and four relay stages (specification, Floorplan, The top). Before routing, the
relay was judged on the placed top: each hop's setup and hold at the slow and fast corners with wires estimated from
the placement (``make report-relay-top``, run by ``make place-top``), the legalization moves, and a global routing of
the placed top. The shift mode's new constraints were first timed on release 1.0's routed top. All placement runs
used 8 threads but the trials, which used 4.

.. image:: release11_placement_hde_top.png
   :width: 100%

The placed top as the full flow builds it from ``c51c396`` (the trial build below), written by
``flow/lib/save_image.tcl``: the input stage and relay 0 at the west end of the strip, relays 1 and 2 along it, relay
3 in the gap between the south-east lane and the result banks, and the receiver above the banks.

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

The placement that the full flow builds from ``c51c396`` (the top's flow on the final lane's views, 8 threads, in
the trial build of the next section)::

    Relay regions: hops of 159, 1230, 1230, 1231, 463 um from the input stage to a FIFO beside the keep-out's south end
    Relay adopt: 404 buffers on the stages' nets joined their regions, 725 other cells moved out, the farthest by 97.9 um, 2 left to the legalizer
    Relay path: 4558 um through pins (0, 88), u_map_input (101, 72), u_map_relay0 (256, 77), u_map_relay1 (1487, 80), u_map_relay2 (2718, 80), u_map_relay3 (3801, 221), u_map_rx (3962, 652)
    Relay setup met on every hop at both corners

=====================================  =======  ===========  ===========  ==========  ==========
Hop                                    Length   Setup slow   Setup fast   Hold slow   Hold fast
=====================================  =======  ===========  ===========  ==========  ==========
``s_map_*`` to the input stage         117 um   +3.316       +4.521       +0.455      +0.158
input stage to relay 0                 161 um   +0.840       +5.322       +0.626      +0.225
relay 0 to relay 1                     1,233    +4.639       +6.765       +1.351      +0.626
relay 1 to relay 2                     1,231    +5.073       +6.946       +1.406      +0.641
relay 2 to relay 3                     1,224    +4.759       +6.829       +1.345      +0.610
relay 3 to the receiver                591      +1.652       +5.631       +0.771      +0.280
readies back, worst hop                         +5.458       +7.207       +0.598      +0.214
input stage to ``s_map_tready``        117 um   +4.800       +5.117       +0.434      +0.153
=====================================  =======  ===========  ===========  ==========  ==========

Slacks are in ns with ideal clocks. The map ports meet their 3.1 ns budgets from the west edge with at least 3.3 ns
to spare on the inputs and 4.8 ns on ``s_map_tready``. The placed top's worst setup path in ``func`` reads -0.003 ns
(release 1.0's placed top: -0.004 ns). ``make place-top``, which CI runs, places the top on the placed lane's views
instead, and there every hop also met (the residue hop +0.976 ns), with the top's worst path at -0.156 ns, the FIFO
read into the scheduler.

The legalization moves change as planned. Release 1.0 legalized seven lane-output buffers, which the repair had put
over lane 2 on the straight line from the west lanes' pins to their return buffers in the strip, by up to 279.9 um.
With a second return buffer at the head of the vertical channel's south half (``flow/hde_top/lane_returns.tcl``) the
long nets run down the channel, and no repair buffer stands over lane 2. The largest moves are now an output buffer
of the result stream and cells at lane 3's east edge beside relay 3 (full flow; ``make place-top``: 170.4 um, a
buffer at lane 3's edge)::

    Largest legalization moves (Manhattan, um):
      162.6  output1666 (sg13g2_buf_1) from (4263.7, 47.4) to (4265.8, 207.9)
      146.4  u_result_buffer.word_q\[3\]\[6\]$_DFFE_PP__1491 (sg13g2_tiehi) from (3758.4, 244.7) to (3779.0, 370.4)
      141.5  u_result_buffer.word_q\[3\]\[28\]$_DFFE_PP__1483 (sg13g2_tiehi) from (3758.4, 236.3) to (3803.5, 139.9)
    PASS: no cell overlaps the keep-out after global placement

The last trial placement ran at ``cfd640e`` with the floorplan scripts that then landed in ``3f8fa38``, less the head
buffers, on 4 threads. Its worst setup path read -0.075 ns, and a global routing of it overflowed by 115 where release
1.0's placed top overflowed by none, all at x 3,600 to 4,283 um and y 0 to 600 um: the gap at the east column's foot,
lane 3's south-east edge and the strip's east end, with overflow 1 in each congested cell and 14% of the tracks used
overall. Nothing there lies along the relay's regions. It was not repeated at ``c51c396``, and detailed routing is
left to ``make signoff``.

First top builds
----------------

The top was then built on release 1.0's lane (the ninth pass's lane build, whose RTL, constraints and flow release
1.1 leaves alone), in a build folder of its own, from ``c818adf`` on: ``make -o lane top NUM_CORES=8``.

The clock tree stage stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 32 instances:
    [INFO DPL-0035]  hold9246
    [ERROR DPL-0036] Detailed placement failed.

All 32 were hold delay cells on the map inputs, between the ports' buffers and the input stage. The input stage's
exclusive region kept them out, and the strip left no free site within the legalizer's reach. ``4e2403f`` releases
the regions before the clock tree (``flow/hde_top/relay_release.tcl``): they have placed the stages by then. The stage
then passed, with 300 hold cells.

Global routing after the clock tree overflowed where release 1.0's had not:

=========================================  ========  ================  ====================================
Top                                        Overflow  Wire length (um)  Where
=========================================  ========  ================  ====================================
release 1.0 (ninth pass)                   0         1,727,791
release 1.1, first build (``4e2403f``)     407       3,063,722         east column's foot, channel junction
relay 3 above the banks' channel           1,011     2,895,004         east column's foot and gap
relay on a clock root of its own           153       2,573,863         east column's foot and gap
the same files again                       455       2,757,110         east column's foot and gap
relay 3 in half the gap's width, 60% full  348       2,715,631         east column's foot and gap
the gap above relay 3 blocked for cells    100       2,365,610         east column's foot and gap
=========================================  ========  ================  ====================================

Detailed routing of the first build was stopped after ten iterations, since it was not converging as release 1.0's
had::

    release 1.0:  8,302  1,788  1,702  129  7  ...  0
    release 1.1: 17,213  5,819  5,585  ...  1,417  1,262

Of the 1,262 violations (840 shorts, 342 metal spacing, 78 cut spacing), 1,203 lay at x 3,500 to 4,250 um and y 0 to
500 um, on Metal4 and Metal5 over the result banks, mostly signal nets of the result buffer against the banks' supply.
The first idea, relay 3 in the gap above the mouth of the banks' channel rather than across it (with relay 0 moved
east to keep the hops at 1,240 um), made the overflow worse and cut the residue hop's slack to +0.308 ns, so it was
taken back.

Route guides by net class then showed the cause. Buffered nets carried 913,000 um more than release 1.0's and clock
nets 124,000 um more, and the broadcast nets ran up to 8.8 mm. The registers' clock tree now reached the input stage
and relay at the west end of the strip, so its trunk ran through the horizontal channel (a tree buffer at
(2,873, 1,395) um drove leaves at (3,792, 348) um) and the broadcast bus detoured around it. ``b50cd11`` gives the map
input stage and relay a clock root of their own at the port, brought after the tree to the other registers' mean
arrival with delay cells, as reg_clk's is::

    Clock balance: 5 delay cells at the clk registers' root, clk registers now at 4.202 ns
    Clock balance: map relay registers at 2.942 ns
    Clock balance: 4 delay cells at the map relay's root, its registers now at 4.131 ns

The overflow fell to 153 and the clock nets' guides to 31,000 um above release 1.0's. What remains lies at the east
column's foot and in the gap between the south-east lane and the banks, vertical congestion mostly, on the result
buffer's nets, the receiver's and the relay's words into it: relay 3's cells fill the gap's width there. The flow's
worst slacks on the global routes read -4.756 ns (setup) and -6.058 ns (hold) against release 1.0's -0.547 and
-0.182 ns.

The same files built a second time, with ``flow/hde_top/global_route.tcl`` now reporting the worst paths, gave the
same placement but a slightly different clock tree (the relay's registers at 2.956 ns before their chain, against
2.942 ns), and global routing overflowed by 455 at the same place. The congestion there is marginal, so a small
change swings it. Its worst paths are long nets whose drivers were sized for the placed estimate and now drive the
detoured routes::

    u_map_rx.framing_error$_DFFE_PN0P_ to u_regs.rdata_q[1]$_DFFE_PN0P_   -4.832 ns   place8341 (sg13g2_buf_1) drives 1.086 pF
    u_scheduler.bc_data[36]$_DFF_PN0_ to u_lane0                           -2.070 ns   place8045 (sg13g2_buf_2) drives 1.203 pF
    u_mbist.hold_n_q$_DFF_PN0_ to u_map_relay3.in_ready$_DFF_PN0_ (recovery)  -1.664 ns   place7783 (sg13g2_buf_2) drives 0.755 pF

The last is the BIST hold's reset, which now also reaches the input stage and the relay along the whole strip.

A last trial, with ``flow/hde_top/relay_regions.tcl`` changed in its build folder only, gave relay 3 a region of half
the gap's width against the lane, 60% full, so that the gap's east half stayed free beside the banks. Global routing
overflowed by 348, within the spread of the two builds before it, so it was not taken into the flow. The overflow does
not follow relay 3's cells alone: the routing through the gap carries the receiver's words north and the result
buffer's nets into the banks' channel, and both are needed there.

The route guides of that trial inside the gap (x 3,758 to 3,856 um, y 151 to 475 um) add up to about 280,000 um,
against 185,000 um in release 1.0's top. New there are the receiver's own nets (18,000 um), since the receiver now
spreads down towards relay 3 instead of standing at the scheduler's height, and the relay's words into it (10,000 um).
Buffered and internal nets add 82,000 um.

``baedf04`` therefore puts a soft placement blockage over the gap above relay 3, up to the banks' top, so that the
placer keeps cells out of it and the gap carries routing. The receiver then stood higher, at (3,967, 715) um, the
placed top's worst setup path read +0.101 ns, and global routing after the clock tree overflowed by 100 with
2,365,610 um of wire, the least of these builds, with worst slacks of -3.593 ns (setup) and -0.457 ns (hold) on the
global routes. That is one build, and the two builds of the same files before it differed by 300, so it is a step, not
a result; detailed routing of it has not been run.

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

Detailed routing with the relay's own clock root, the repair stages and sign-off of release 1.1. The scan shift check's
bad case with the BIST hold bypassing ``test_mode`` was run on release 1.0's netlist with the receiver's pin
registers standing in for the map stages, which that netlist lacks, and failed as planted (511 mismatches in
chain 8).
