Integration notes
=================

``hde_top`` is a hard block of about 4,070 by 2,540 um that you place next to the map builder on its west side. It
holds four copies of the lane partition ``hde_lane`` and 18 SRAM macros of the kit. This page lists what you need to
place, connect, time and power it.

Views
-----

``make handoff`` builds the views of both levels from a clean checkout: GDS, LEF, Liberty for the slow, typical and
fast corners, the final netlist, SPEF and the SDC of each mode. The lane's views are needed only to read the top's
netlist hierarchically, since the top's GDS holds the lanes.

Placement
---------

* Map input pins lie on the west edge near its south end. Keep the map builder's output registers close: the
  budget leaves 3.1 ns outside the block.
* Result pins lie on the east edge below the keep-out. The guidance bridge is across the die, so the budget leaves
  4.8 ns for that route.
* AXI4-Lite, TAP, test, clock and reset pins lie on the south edge.
* The north-east strip, about 280 by 1,850 um, is kept free of cells and of Metal1 to Metal5 for the chip's process
  and total-dose monitor. You may route over it on TopMetal1 and TopMetal2.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` must come from one source with their rising edges aligned, ``reg_clk`` at half the rate,
because the paths between them are timed as synchronous. ``tck`` is asynchronous. Each reset port is active low and may
be asserted at any time. Hold ``rst_n`` for at least 8 ``clk`` cycles, ``reg_rst_n`` for 4 ``reg_clk`` cycles and
``trst_n`` for 2 ``tck`` cycles. The block synchronizes every reset itself.

In scan test, hold ``test_mode`` at 1 for the whole test. It opens every clock gate and passes the raw reset ports
through the synchronizers. Shift at 25 MHz with ``scan_en`` at 1.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Each rail enters at five TopMetal2 taps: two on the north edge, two on
the south edge and one on the west edge. Connect all ten. The north and south taps of VDD are 135 um wide at the
west corners and just east of the middle of the die; those of VSS are 135 um wide just west of the middle and at the
east corners. VDD's west tap is 30 um wide a little north of the middle of the west edge, and VSS's is 10 um high at
the middle. The static drop inside the block, lanes included, is
budgeted at 1.6% of the supply at the sustained workload, so the chip's grid must keep its own drop at the taps within
what is left of your chip-level budget.

Timing budgets
--------------

============  =======  =================  ==================
Interface     Clock    Input delay (max)  Output delay (max)
============  =======  =================  ==================
``s_map_*``   clk      3.1 ns             3.1 ns
``m_res_*``   clk      4.8 ns             4.8 ns
``s_axil_*``  reg_clk  7.8 ns             7.8 ns
``tms``,      tck      20 ns              20 ns (``tdo``)
``tdi``
============  =======  =================  ==================

Minimum delays are 0 ns. The budgets count from the mean clock arrival at the block's port registers.

Metal-only ECO
--------------

The block carries spare-cell groups and kept hooks for one planned change. The ECO turns the reserved ``STATUS``
bit 2 into a sticky, write-one-to-clear result-overflow bit, using only spare cells and metal. Its base layers are
those of the frozen GDS.
