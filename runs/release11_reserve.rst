Release 1.1: the top's Metal2 reserve, and a repair stage that keeps its routes
================================================================================

This record gives the first layout of the top with the register reset's mend (``f989d79``), the global routing
reserve that removed the top's detours round both channels (``1ab2229``), and the repair stage that routes only the
nets it changes (``1ab2229``, ``396b922``). It also shows that the lane rebuilds exactly from committed files. It is
not a release run, and nothing here is signed off: the top's fix stage read the map input stage's hop into relay 0
short of setup, and was stopped.

The builds
----------

* Lane: a clean clone of ``a66f1e8`` beside an empty build folder, ``make lane NUM_CORES=8`` on 8 pinned cores
  (23:58 to 02:27, beside the runs below). No later commit here changes the lane's inputs.
* Top: a clone of ``f989d79`` with that lane's results, ``make -o lane top NUM_CORES=8``. The first top, with the
  kit's Metal2 reserve, was stopped in detailed routing once its global routing had been read. The second ran at
  ``1ab2229`` from synthesis through detailed routing, and its repair stage ran the script of ``396b922``.
* The second top's database after detailed routing was repaired again with the repair stage's arguments changed
  (the last section).

The lane rebuilds exactly
-------------------------

The clean lane build gave the same files as the lane of ``release11_rebuild.rst``, whose stages up to routing came
from ``eee915c``'s build and whose repair and fix stages ran at ``3a1efc2`` and ``9ab7f9d``: ``1_synth.odb``,
``3_place.odb``, ``5_route_pre_eco.odb``, the repair stage's output, ``6_final.odb``, ``6_final.def``, ``6_final.v``,
the abstract (LEF, Liberty at three corners, pin antenna file) are byte for byte equal. The two ``6_final.gds`` files
are not byte for byte equal, but every cell holds the same shapes on every layer and the same instances.

Global routing of the top
-------------------------

The first global routing of ``f989d79``'s top (flow mode, slow corner) read -7.748 ns, on the map receiver's path into
``u_scheduler.bc_data[0]``, through a placement buffer of drive 4 that drove 0.981 pF::

    place6843/X (sg13g2_buf_4)   fanout 4   0.981 pF   0.488 ns
    _10151_/Y (sg13g2_nand3_1)                2.714 ns slew   8.285 ns

Its net's pins lie within 942 um of each other, between the south strip and the east column, but its guide ran west
along the strip to the vertical channel, up it, east along the horizontal channel and down the east column, 5,465 um
in all. Forty-two nets had guides longer than 1.5 times their pins' spread plus 300 um, seventeen of them by more
than 3.5 mm (a clock net, the east lanes' scan inputs and outputs, ``bc_data[10]`` and the strip's links to the east
column). The congestion report of the tenth iteration held 577 overflowing gcells: a column over lane 3 at x 2,916
to 2,937 um where the lane leaves no capacity (510 gcells), and the foot of the gap between lane 3 and the result
banks, x 3,729 to 3,866 um and y 158 to 194 um, where every net between the strip and the east column passes
(capacity 9 to 24 tracks, demand one or two over). The top reserves 10% of Metal3, 5% of Metal4, 2% of Metal5 and
none of TopMetal1, but it kept the kit-wide 55% of Metal2, one of the gap's three vertical layers.

.. image:: release11_reserve_gap.png

The picture shows the south-east of that clock-tree database (x 3,000 to 4,283 um, y 0 to 900 um): lane 3 to the
west, the east column's logic above the result banks, the strip along the south edge, and between lane 3 and the
banks the gap, with relay 3's cells in its west half.

The same clock-tree database, routed again with other reserves (``pin_access`` and ``global_route`` with the
flow's arguments; setup and hold in flow mode at the slow corner, in ns):

=============================  ========  =========  ==========================  =======  =======
Reserve                        Overflow  Wire (mm)  Guides over 1.5 x + 300 um  Setup    Hold
=============================  ========  =========  ==========================  =======  =======
Metal2 55% (kit)               3         2,256      42                          -7.748   -0.308
Metal2 30%                     0         2,133      3                           -0.322   -0.479
Metal2 30%, Metal4 0%          0         2,128      3                           -0.338   -0.237
=============================  ========  =========  ==========================  =======  =======

The three nets left over the bound are ``test_mode`` (181 pins) and ``bc_data[12]`` and ``bc_data[13]`` (about 1.6 mm
over their spread, none round a lane). The Metal4 change added nothing but total negative slack (-11.0 against -0.76
ns), so ``1ab2229`` reserves 30% of Metal2 at the top only. The placer reads the reserve too, so the second top was
placed again. Its global routing: no overflow, 2,154 mm of wire, seven nets over the bound, none round a lane, and
-0.903 ns setup and -0.806 ns hold in flow mode, on the known paths into ``bc_data`` and into relay 0 (setup) and on
relay 2's hops (hold), which the repair stage takes. Detailed routing converged to no violation in 77 minutes (1,818
mm of wire, 131,681 vias), beside the lane's build and the runs below.

The repair stage keeps its routes
---------------------------------

``runs/release11_rebuild.rst`` found that routing every net again, after the repair, sent nets that the repair never
touched onto routes up to 4.9 times as long. The repair stage now takes ``ECO_ROUTE=changed`` at the top: only the
nets whose pins changed lose their wires, and the others keep theirs. Two trials on that record's exploratory top
shaped the mode:

* Incremental global routing (``global_route -start_incremental``) of the 1,326 changed nets ran over 25 minutes
  without ending. A global routing of every net takes 1.2 minutes, and only the nets without wires take its routes
  into detailed routing, so the stage does that.
* Detailed routing then stopped at once on non-orthogonal wires of kept nets at the lanes' pins (``[ERROR
  DRT-1010] Unsupported non-orthogonal wire ... on net net9074``), four nets in the first attempt and another in the
  second, each attempt about six minutes. Extraction rewrites every wire of the database and drops the router's
  patches, which the fix stage had met before. The repair stage now extracts a copy of the database in a session of
  its own, as the fix stage does, and only its last extraction, after the database is written, runs in place. On the
  same top the next attempt went through detailed routing with no such error.

On the second top the repair stage changed 1,256 nets and routed them in 25 minutes; its two antenna rounds gave
109 and then 10 gate pins a diode, and the stage ended at -0.177 ns setup and -0.131 ns hold in flow mode, with one
pin over a load limit (``u_scheduler.bc_data[13]``, 0.62 against 0.60 pF). On the exploratory top the stage that
routed every net had ended at -0.160 ns and -1.699 ns, with 36 pins over a slew limit. Between the databases before
and after the stage, extracted alike, 3 nets over 0.3 pF grew by 1.8 times or more (to at most 0.427 pF), and none
is over 0.8 pF after it; routing every net again had left 13 such nets on the exploratory top, 9 of them over 0.8 pF.

.. image:: release11_reserve_hde_top.png

The picture shows the second top after its repair stage.

The fix stage
-------------

The fix stage, whose extraction takes the slow corner's capacitance times 1.12 and the fast one's times 0.88 as
sign-off does, read the repaired top at -0.617 ns in ``func``. The path runs from the map input stage's pin registers
through the residue encoders into relay 0 (``u_map_input.samples_q[0]`` to ``u_map_relay0.out_word[13]``), 8.2 ns of
logic with the capture clock 0.33 ns ahead of the launch clock. The same database, extracted without the scaling,
reads that path at -0.177 ns in both flow and ``func`` modes. Its rounds sized cells on the path and routed them
again, without converging, and the stage was stopped in its fourth round::

    round  antenna  load  setup    hold
    1      7        2     -0.617   +0.018
    2      6        0     -0.564   +0.021
    3      5        0     -0.721   +0.024

The repair stage had read the path at +0.550 ns against its 0.6 ns margin, on unscaled wires. Its new buffers on
the path (``eco_drive_160`` and ``eco_drive_161``) were timed without wires (``[WARNING EST-0027] no estimated
parasitics. Using wire load models.``), and it could size only cells of the same boundary (the kit's
``MATCH_CELL_FOOTPRINT``), 64 of them.

The repair's reading, run again up to the point before its routing, shows where the time went. Through
``_15323_``, the same cells have longer delays after routing, while the extracted capacitance of their output nets
changed by a few fF at most (``_02948_`` 12.8 fF before the stage and 15.9 fF after it)::

    cell        repair's reading   after routing (unscaled)
    _15277_     0.242 ns           0.325 ns
    _15278_     0.399 ns           0.466 ns
    _15323_     0.302 ns           0.501 ns
    _15324_     0.376 ns           0.512 ns
    relay 0 D   10.796 ns          11.540 ns   (arrival)

The repair resized 64 cells and swapped the inputs of 43 on these paths, and timed them on the parasitics extracted
before those changes. The worst branch also moved: the repair's own worst path ran from ``samples_q[2]`` through
``_15293_``, and after routing the worst one ran from ``samples_q[0]`` through ``_15279_`` and ``_15320_``.

The second top's routed database was then repaired again with two passes, sign-off's capacitance scaling and sizing
free of the cells' boundary (``ECO_PASSES=2 ECO_SLOW_CAP=1.12 ECO_FAST_CAP=0.88 MATCH_CELL_FOOTPRINT=0`` beside the
Makefile's arguments). The residue path, as each pass's setup repair read it in flow mode::

    pass 1 repair_timing, before routing:         +0.590 ns  (u_map_relay0.out_word[13], 113 cells resized)
    pass 2, before repair, on pass 1's routes:    -0.483 ns  (worst of the level)
    pass 2 repair_timing, before routing:         +0.323 ns  (u_map_relay0.out_word[45], 51 cells resized)

So the routing after each repair lost 0.7 to 1.1 ns against the repair's own reading (the first repair: +0.550 ns
before routing and -0.177 ns after it, both unscaled).

Pass 2's detailed routing of its 676 changed nets started from 2,726 mm of wire, where pass 1's routing had left
1,846 mm, and stood at 194 shorts (53 of them on TopMetal1) after 17 iterations when this record landed, so its fix
stage did not run. The repair stage now refuses a second pass when it keeps wires (``175ecfe``,
``flow/lib/eco.tcl``).

On the repaired database, extracted without scaling, relay 0's outputs reach relay 1 with 4.82 ns of setup slack and
0.23 ns of hold slack. So a later clock at relay 0's registers, by about half a nanosecond, would give the residue
path that time from a hop that can spare it, at the cost of hold on the sample bits that pass from the pin registers
into relay 0 without logic (0.25 ns of hold slack now, at ``out_word[55]``), which the hold repair takes. The map
input stage and the four relays share one clock tree, balanced as one group (``flow/hde_top/balance_clocks.tcl``).

Four-state reset check with the resets apart
--------------------------------------------

``scripts/four_state.py`` now runs the top's four-state bench three times: every reset low from 0 ns, and, from a
power-up with ``rst_n`` and ``reg_rst_n`` high for 8 ``clk`` cycles, ``rst_n`` alone for 8 ``clk`` cycles and
``reg_rst_n`` alone for 4 ``reg_clk`` cycles, 10 ``clk`` cycles apart, in each order. On routed netlists:

===========================================  ==========  ============================  ============================
Netlist                                      Together    ``rst_n`` first               ``reg_rst_n`` first
===========================================  ==========  ============================  ============================
exploratory top of ``6e9e43f``               pass        fail, 10,005 unknown values   fail, 10,005 unknown values
second top of this record, after repair      pass        pass                          pass
===========================================  ==========  ============================  ============================

The exploratory top's channels clear only while both resets are in effect. Its unknown outputs are
``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready`` and
``s_axil_rvalid`` unknown from the check's start (682.6 ns) on. Neither netlist is a final netlist.

Not run
-------

The top's final stages, the ECO, the sign-off runs and the own checks (but for the four-state check above) did not
run on this layout. The lane's
sign-off was not run again, since its files equal those of ``release11_rebuild.rst``, where its function checks and
its checks that need no filled GDS passed.
