Integration notes
=================

``hde_top`` is a hard block of 4,283.04 by 2,672.46 um in IHP SG13G2. It holds four copies of the lane partition
``hde_lane`` and 18 SRAM macros of the kit, runs from one supply, and takes three clocks. This page gives what you
need to place it on a chip, connect it, power it and time it. The ports, registers and the TAP are described in
Interface, and the behaviour behind them in the specification.

The figures here come from release 1.1's release run, which the run record Release 1.1: the release run describes,
unless another run is named beside them: both levels and the metal-only ECO built from an empty build folder, signed
off with the release bars, and their views written. What is still open is listed under Open items at the end of this
page.

Views
-----

You build the views with ``make views`` once ``make signoff`` has run. It writes one folder for each level under
``build/views`` (``VIEWS_DIR`` moves it) and stops on any missing input or any view that comes out empty. The top's
GDS holds the lanes, so you need the lane's views only to read the top's netlists with their hierarchy or to run LVS
on them.

=================  =============================  =========================================================
View               File                           Made from
=================  =============================  =========================================================
Layout             ``hde_top.gds``                the filled GDS, front-end and metal fill included
Abstract           ``hde_top.lef``                ``write_abstract_lef -bloat_occupied_layers``
Timing             ``hde_top_slow.lib``,          ``write_timing_model``, one corner in each OpenROAD
                   ``hde_top_typ.lib``,           session, from the clocks alone
                   ``hde_top_fast.lib``
Netlist            ``hde_top.v``                  the final database, without fill and decap cells
LVS netlist        ``hde_top_lvs.v``              the final database, with supply pins and every cell
Parasitics         ``hde_top_slow.spef``,         sign-off's extraction of the same database
                   ``hde_top_typ.spef``,
                   ``hde_top_fast.spef``
Constraints        ``hde_top_func.sdc``,          each mode's files as sign-off reads them on the routed
                   ``hde_top_shift.sdc``,         level, written out by ``write_sdc``
                   ``hde_top_mbist.sdc``
Constraint source  ``constraints/``               the committed files of each mode, with the reason for
                                                  every exception
Clock report       ``reports/``                   insertion delay of each clock at each corner
=================  =============================  =========================================================

The lane's folder holds the same views under the name ``hde_lane``. When sign-off has not extracted the same database,
``make views`` extracts it itself with the kit's OpenRCX rules and says so in its log and in
``reports/parasitics_source.txt``. On the fifth pass databases every SPEF came from sign-off's extraction.

The timing views are written from the clock definitions alone (``clocks.sdc`` of each level): no case analysis, so
that every arc of every mode is in the view, and no driving cell on the clock port, because ``write_timing_model``
would count it into every arc. Set the mode at chip level (``test_mode``, ``scan_en``) as the mode files do. The
``func`` and ``mbist`` modes differ only by case analysis on an internal register, so the views hold the arcs of both.
The top's view takes the lanes from the lanes' own flow views, which are also what the top's sign-off reads.

The written constraint files name the block's own registers as reference pins of the port budgets. They serve to time
the block itself from its netlist and SPEF. Read back on the fifth pass databases with the slow SPEF, the ``func``
files gave sign-off's worst setup and hold at the slow corner (top -0.199 and +0.197 ns, lane +0.020 and +0.162 ns).
For chip timing, use the Liberty views. The netlist keeps the antenna diodes and is the same file, byte for byte, that
sign-off wrote from the fifth pass databases.

==========  ===============  ==========================  =========================  ========================
Corner      Conditions       Standard cells              SRAMs                      Parasitics
==========  ===============  ==========================  =========================  ========================
``slow``    1.08 V, 125 C    ``slow_1p08V_125C``         ``slow_1p08V_125C``        capacitance times 1.12
``typ``     1.20 V, 25 C     ``typ_1p20V_25C``           ``typ_1p20V_25C``          nominal
``fast``    1.32 V, -40 C    ``fast_1p32V_m40C``         ``fast_1p32V_m55C``        capacitance times 0.88
==========  ===============  ==========================  =========================  ========================

Sign-off times every mode at all three corners with 5% on-chip variation. Note that the kit's fast SRAM view is
characterized at -55 C, not -40 C.

Outline and pins
----------------

The outline is 4,283.04 by 2,672.46 um, a 1.6:1 rectangle. The abstract obstructs every layer from Metal1 to
TopMetal2 over the whole outline, so no chip wiring may cross the block. Signal pins are 0.2 um wide on Metal2 on the
south edge and on Metal3 on the west and east edges. The positions below are pin centres along the edge, read from
the abstract written by ``make views`` on the fifth pass database, except the map pins and ``clk``, read from release
1.1's placed top.

==============================================  =====  ======  ====================  ==========================
Pins                                            Edge   Layer   Position (um)         Note
==============================================  =====  ======  ====================  ==========================
``s_map_*`` (68)                                west   Metal3  y 20.5 to 150.9       map input and its ready
``m_res_*`` (35)                                east   Metal3  y 20.6 to 93.7        below the keep-out
``clk``                                         south  Metal2  x 3,023.42            below the east column
``s_axil_*`` (106)                              south  Metal2  x 1,966 to 3,002
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``  south  Metal2  x 2,771 to 2,889
``reg_clk``, ``reg_rst_n``                      south  Metal2  x 2,952.48, 2,943.84
``rst_n``, ``test_mode``, ``scan_en``           south  Metal2  x 1,825 to 1,945      below the vertical channel
``scan_in[9:0]``, ``scan_out[9:0]``             south  Metal2  x 1,966 to 3,000
==============================================  =====  ======  ====================  ==========================

The map pins sit on the west edge at its south end, within the south strip, next to the map builder, and the map
input stage's registers stand within about 120 um of them. Release 1.0 had them on the south edge below the east
column. Keep the map builder's output registers near them, since the budget leaves 3.1 ns outside the block. The result pins face
east toward the guidance bridge, which has 4.8 ns.

Keep-out
--------

The keep-out is a strip along the east edge from the north-east corner, from (4,003.04, 628.49) to
(4,283.04, 2,672.46) um. It is 280 by 2,043.97 um, 5.0% of the die, and holds no cells and no Metal1 to Metal5 shapes,
fill included. Only the top's TopMetal1 and TopMetal2 supply straps, their vias and the TopMetal fill cross it (read
off the filled GDS that ``make views`` wrote from the fifth pass). The strip shape keeps every 800 um density window of
Metal1 to Metal5 at most 35% keep-out, and the filled GDS meets every density rule with the keep-out empty (fifth pass
sign-off, DRC).

The abstract obstructs the keep-out like the rest of the outline. To place the process and total-dose monitor there,
you must open the abstract's Metal1 to Metal5 obstructions over the strip. The monitor may then use Metal1 to Metal5
there, under the block's straps.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Each rail enters at five TopMetal2 taps, which are the
abstract's supply pins. Connect all ten.

======  ======  ======================================  =====================================
Rail    Edge    x (um)                                  y (um)
======  ======  ======================================  =====================================
VDD     west    0 to 30                                 1,441.16 to 1,461.16
VDD     north   5 to 135 and 2,151.52 to 2,286.52       2,652.46 to 2,672.46
VDD     south   5 to 135 and 2,151.52 to 2,286.52       0 to 20
VSS     west    0 to 165                                1,341.16 to 1,351.16
VSS     north   1,996.52 to 2,131.52 and                2,652.46 to 2,672.46
                4,148.04 to 4,278.04
VSS     south   1,996.52 to 2,131.52 and                0 to 20
                4,148.04 to 4,278.04
======  ======  ======================================  =====================================

The static drop limit of the specification is 2% at 1.25 times the sustained workload power, which is 1.6% at the
workload power itself. It is shared as 0.6% inside a lane and 1.0% in the top's own grid, because the two drops add.
The top's share counts from its taps and the lane's from the lane's own supply pins, so the drop in your grid up to
the taps comes on top of both.

====================  ===========  ========================================  ===================================
Level                 Share        Measured                                  Run
====================  ===========  ========================================  ===================================
Lane, VDD             0.6%         0.097% (1.16 mV)                          release run, sign-off of the lane
Lane, VSS             0.6%         0.098% (1.17 mV)                          release run, sign-off of the lane
Top, VDD              1.0%         0.746% (8.95 mV)                          release run, sign-off of the top
Top, VSS              1.0%         0.559% (6.70 mV)                          release run, sign-off of the top
====================  ===========  ========================================  ===================================

The workload power is 243.30 mW, each lane 54.08 mW of it (release run, sign-off of the top), so each rail carries
about 0.2 A, and 0.25 A at the 1.25 times that the limit assumes.

Clocks
------

``clk`` (8.696 ns, 115 MHz) and ``reg_clk`` (17.392 ns, 57.5 MHz) must come from one source with their rising edges
aligned, because the paths between them are timed as synchronous. ``tck`` (50 ns) is asynchronous to both. Every
clock has 0.25 ns of setup and 0.05 ns of hold uncertainty in sign-off.

The insertion delay below runs from the clock port, driven with an ideal edge, to the sinks' clock pins. It was
measured by ``make views`` on the fifth pass databases with sign-off's extraction (``reports/`` of each level). The
delay to the lanes' registers adds the lane's own insertion delay to the arrival at the lanes' clock pins, so it is
an estimate that leaves out the slew at those pins.

==================================  ========================  ========================  ========================
Sinks                               slow: mean (min to max)   typ: mean (min to max)    fast: mean (min to max)
==================================  ========================  ========================  ========================
``clk``, top registers (1,447)      4.29 (3.76 to 4.78)       2.73 (2.41 to 3.04)       1.87 (1.67 to 2.08)
``clk``, lane registers, estimate   3.89 (3.41 to 4.48)       2.66 (2.38 to 3.05)       1.95 (1.76 to 2.25)
``clk``, result bank SRAMs (2)      4.04 (3.83 to 4.24)       2.55 (2.42 to 2.67)       1.72 (1.64 to 1.81)
``reg_clk``, registers (716)        4.41 (4.04 to 4.79)       2.79 (2.55 to 3.04)       1.90 (1.74 to 2.08)
``tck``, registers (62)             0.45 (0.42 to 0.52)       0.29 (0.27 to 0.34)       0.20 (0.19 to 0.23)
==================================  ========================  ========================  ========================

The 200 spare flops of the top hang on a tree of their own that is not balanced (up to 5.05 ns at the slow corner).
They lie on no timing path.

The port budgets count from the mean clock arrival at the block's registers. Balance your clock tree so that the
block's ``clk`` and ``reg_clk`` pins lead the registers that talk to the block by this insertion delay, or the budgets
below do not hold. The delay depends on the edge at the clock port. With the ``sg13g2_buf_2`` that sign-off puts on
every input, its mean arrival at the registers reads 4.53, 2.89 and 1.97 ns for ``clk`` and 4.45, 2.81 and 1.91 ns for
``reg_clk`` at the slow, typical and fast corners (fifth pass sign-off of the top), so drive the clock ports strongly.

Timing budgets
--------------

===================================  =======  =================  ==================
Ports                                Clock    Input delay (max)  Output delay (max)
===================================  =======  =================  ==================
``s_map_*``                          clk      3.1 ns             3.1 ns
``m_res_*``                          clk      4.8 ns             4.8 ns
``s_axil_*``                         reg_clk  7.8 ns             7.8 ns
``tms``, ``tdi``, ``tdo``            tck      20 ns              20 ns
``tms``, ``tdi``, ``tdo`` in shift   tck      10 ns              10 ns
``test_mode``, ``scan_en``           clk      3.478 ns
``scan_in[9:0]``, ``scan_out[9:0]``  clk      4.348 ns           4.348 ns
===================================  =======  =================  ==================

Minimum delays are 0 ns. ``scan_out`` is sampled only while ``scan_en`` is 1, so its setup is timed in the shift
mode alone, and its hold in every mode. Sign-off drives every input with ``sg13g2_buf_2`` and loads every output with
10 fF. The
release run's sign-off of the top meets every budget. Its worst setup path is inside the block (+0.102 ns, from the
map input stage into relay 0), so deliver every input no later than its budget.

Resets
------

Each reset port is active low and may be asserted at any time. The block synchronizes every reset in its own clock
domain, so you need no synchronizer outside it. Hold each one for at least its minimum length.

=============  =======  ==================================  ==========================================
Reset          Clock    Minimum length                      Clears
=============  =======  ==================================  ==========================================
``rst_n``      clk      8 ``clk`` cycles (69.6 ns)          map receiver, scheduler, lanes, result
                                                            buffer, BIST controller, ``SITE_CYCLES``,
                                                            ``CTRL.run``
``reg_rst_n``  reg_clk  4 ``reg_clk`` cycles (69.6 ns)      ``CTRL.run``, limits, tables and the
                                                            AXI4-Lite channels
``trst_n``     tck      2 ``tck`` cycles (100 ns)           TAP and ``mbist_en``
=============  =======  ==================================  ==========================================

A reset takes effect at the third rising edge of its own clock after the port falls, and ends at the third edge after
the port rises. While ``test_mode`` is 1, every synchronizer passes its reset port straight through. The specification
(Resets) gives what each reset alone does.

Scan chains and TAP
-------------------

The block has ten scan chains of mux-D flops, stitched by location. Chains 0 to 7 run inside the lanes, two to a lane,
and chains 8 and 9 at the top. The lengths below come from the release run's databases.

=======  ===================  ========================  ==========================================
Chain    Ports                Flops                     Clocks, in chain order
=======  ===================  ========================  ==========================================
0 to 7   ``scan_in[k]``,      1,960 each                ``clk``
         ``scan_out[k]``      (lane ``k div 2``)
8        ``scan_in[8]``,      1,245                     ``clk``
         ``scan_out[8]``
9        ``scan_in[9]``,      1,244 and 2 lockup        ``clk`` (474), ``reg_clk`` (714),
         ``scan_out[9]``      latches                   ``tck`` (58)
=======  ===================  ========================  ==========================================

Hold ``test_mode`` at 1 for the whole test. It opens every clock gate and bypasses the reset synchronizers, so that
shifting cannot reset the design. Set ``scan_en`` to 1 while you shift. Pulse ``clk``, ``reg_clk`` and ``tck`` from
one tester clock with their rising edges together, as the project's scan shift simulation does, since the lockup
latches in chain 9 rely on it. The shift mode is timed with all three clocks at 40 ns as one synchronous group, so a
common shift clock of 25 MHz is timed on every chain and across every change of clock. The TAP takes no transfer
while ``scan_en`` is 1, so its 20 ns budgets apply out of the shift mode. In shift its ports have the project's own
budget of 10 ns, and ``scan_out[9]``, which chain 9 drives from a TAP flop, counts from ``tck``'s arrival. The ``tdo`` flop, which captures on the falling edge of
``tck``, sits in chain 9, so that chain shifts in one cycle less than its length.

The TAP follows IEEE 1149.1 with a 4-bit instruction register, IDCODE, BYPASS and two memory BIST data registers, and
has no boundary register (Interface, TAP). ``tdo`` changes on the falling edge of ``tck`` and is driven low when the
TAP is not shifting, so put it behind your chip's TDO multiplexer. Memory BIST runs March C- over all 18 SRAMs at once
at the core clock, 5,120 operations or about 45 us at 115 MHz. You start it by writing 1 into ``MBIST_CTRL`` and read
the result from ``MBIST_STATUS`` once ``done`` is 1.

Metal-only ECO
--------------

The block carries spare-cell groups and kept hooks for one planned change, a sticky result-overflow bit in ``STATUS``
bit 2 (``res_overflow``, Interface), made with spare cells and metal only. ``make eco`` builds it from the frozen top's
final database: it patches a copy of the RTL and the bench (``eco/``), synthesizes the patched RTL for the
equivalence check, reconnects one spare group's flop, NAND2, buffer, A21OI, XOR and inverter and another group's
MUX2 (``flow/hde_top/eco_overflow.tcl``), routes the touched nets, and writes the ECO's database, GDS and fill in the
flow variant ``eco`` (``build/hde_top/results/ihp-sg13g2/hde_top/eco``, ``build/hde_top/fill_eco``). No cell is
added, removed, resized or moved, and ``scripts/base_xor.py`` compares every base layer of the ECO's GDS with the
frozen GDS. ``make views`` writes the ECO's views and a copy of its database into ``build/views/hde_top_eco``; its
pins, outline, supply taps and clocks are those of the frozen top.

The bit's flop is clocked from a leaf of the core registers' tree, not from its spare branch, so that the clear from
the ``reg_clk`` status registers meets hold; the ECO's views carry the one extra load on that leaf.

Open items
----------

The README (Status) holds every open item. Those that touch integration are these:

* The setup margins are small: +0.102 ns at the top and +0.074 ns in the lane, with hold at +0.091 and +0.034 ns.
* The abstract obstructs the keep-out, so the monitor cannot be placed there without editing it.
* The views of a level are only as good as its sign-off run: ``make views`` checks that each view is whole, not
  that it is signed off.
