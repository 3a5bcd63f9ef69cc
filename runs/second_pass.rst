Second pass
===========

This pass took the lane again from synthesis to a filled GDS with the capture registers under their SRAM pins, and
took the top, for the first time, through detailed routing to a filled GDS. Every run below used 8 threads for each
flow stage. Figures are at the slow corner (1.08 V, 125 C); "flow mode" is the implementation SDC
(``constraints/*/flow.sdc``), in which ``scan_en`` is free, and ``func`` is the sign-off mode.

Lane: the SRAM pins
-------------------

Sign-off's electrical check on the first routed lane found slew up to 1.161 ns at the map band SRAMs' ``A_ADDR``
pins (limit 0.595 ns) and up to 159.7 fF on their ``A_DOUT`` pins (limit 64 fF). Reading the routed database
(``6_final.odb`` of the first pass) gave two causes:

* Synthesis had merged the four banks' equal address and write registers into one register each, whose net runs
  to all four SRAMs over 1,000 um. The drive registers now carry a ``keep`` attribute (commit ``eb1e163``).
* All 256 capture registers stood east of the SRAM column: the channel fences counted every net that touches an
  SRAM pin, and the clock net reaches all four banks, so no register was any bank's own. Each ``A_DOUT`` pin then
  drove up to 580 um of wire. The fences now skip the SRAMs' clock pins and the scan inputs, and the chains are
  stitched after the fences (``flow/hde_lane/channels.tcl``): 863 cells are fenced, the capture registers among
  them.

The second change moved the residue check's fan-in into the channels, and the lane came out of detailed routing with
setup -0.111 ns on ``u_bank_read.check_fail`` (a capture register's ``sg13g2_sdfrbpq_1`` driving 218 fF across the
channel mouth) and 18 SRAM pins over their slew limit, where hold delay cells drive them.

The repair stage on the routed database (``flow/lib/eco.tcl``) took three tries:

1. Incremental global routing of the changed nets: the detailed router stopped on a non-orthogonal wire (DRT-1010).
2. repair_design on the extracted wires, then the whole level routed again: setup +0.091 ns, but 50 SRAM pins over
   the slew limit, up to 3.59 ns, since repair_design sized its new buffers (``sg13g2_buf_1``) against wires that
   the extraction had not seen.
3. The drivers of the nets over a limit strengthened first, repair_design's new buffers made ``sg13g2_buf_8``, then
   setup and hold repair, and the level routed again: setup +0.066 ns, 4 SRAM pins over the slew limit by up to
   0.06 ns and one ``A_DOUT`` pin over its load by 0.004 pF, but hold -0.114 ns at one SRAM data pin. ``make lane``
   therefore runs two rounds.

Top: routing
------------

The first pass's top overflowed global routing by 2,828 where both west lanes' pins met in the vertical channel, and
missed setup by 3.5 ns after the clock tree. Four changes, each judged at placement or global routing:

* The lane's pins moved to its south edge (``flow/hde_lane/pins.tcl``). The north lanes stand R0 and the south
  lanes MX, so every lane's pins face the horizontal channel and each broadcast pin of a north lane stands across
  the channel from the same pin of the lane below.
* The map pins moved from the west edge to the south edge beside the east column (``flow/hde_top/pins.tcl``):
  placed setup in ``func`` went to -0.009 ns, on the map receiver's path to the broadcast registers.
* A trial global routing of the placed top then overflowed by 2,660 at the horizontal channel: 110 nets crossed its
  middle and 133 its east end, on about 111 tracks after the kit-wide reserve of 35% of Metal3 and 15% of Metal5.
  Region adjustments over the top's own logic upset the router's count of the lanes' blocked capacity (Metal3
  resources read 2.9 million against 0.47 million), so the top reserves 10% of Metal3 and 2% of Metal5 everywhere
  (``flow/hde_top/fastroute.tcl``), and the west lanes' outputs return through the vertical channel and the south
  strip behind a buffer fixed below the vertical channel (``flow/hde_top/lane_returns.tcl``). The trial then
  overflowed by 7.
* The clock tree, below.

Top: clock trees
----------------

The first pass built one tree for the lanes' clock pins, the top's registers and the 200 spare flops, which stand
every 180 um over the whole die. The tree builder padded branches to meet the lanes' insertion delay, and the top's
registers came out 3.9 to 5.9 ns after the port, with 1,084 hold misses among them and 1,594 hold buffers.

``flow/hde_top/clock_roots.tcl`` now gives the lanes' clock pins, the registers with the result banks, and the spare
flops a root buffer each at the clock port, and names the nets to build (left to find them, the tree builder built a
tree on the port's net and left the registers' root unconnected). ``flow/hde_top/balance_clocks.tcl`` then evens the
lanes' clock pins, the result banks against the registers, and the first branches of the registers' tree with
delay chains, and brings the registers and ``reg_clk`` to the mean arrival at the lanes' registers (the lane's
insertion delay, 2.25 ns, from its slow view, plus the arrival at its pin). On the placed top::

    Clock balance: lanes' registers at 4.669 ns, clk registers at 3.907 ns (lane insertion 2.250 ns)
    Clock balance: 3 delay cells at the clk registers' root, clk registers now at 4.742 ns
    Clock balance: 7 delay cells at the reg_clk root, reg_clk registers now at 4.672 ns

The registers' arrivals spread over 0.46 ns at the slow corner (4.06 to 4.52 ns in a trial of the same scripts),
against 2 ns before, and hold repair after the tree inserted 182 buffers. The scan lockup latch from ``reg_clk`` into
the TAP's ``tck`` registers then stood 4 ns behind ``tck`` and missed setup by 3.87 ns in ``func``; its data is
never captured outside shift, so that path keeps a bound of one ``reg_clk`` period without the trees' latency and no
hold check outside the shift mode (``constraints/hde_top/clocks.sdc``). After the tree::

    Timing of mode func on 4_cts: setup slow -0.014, hold slow -0.123, setup fast 1.805, hold fast -0.184, tns slow -0.014

A repair on the global routes judged the clock trees on estimated trunks (hold -0.93 ns) and its 153 hold buffers on
the lanes' output nets made the next global routing overflow by 859, so the top is routed globally without repair
(34 overflows) and repaired on the routed wires. Detailed routing ended with 0 violations.

Lane: repair and sign-off
-------------------------

The repair stage ran two rounds (``make lane``): after the first, setup read +0.084 ns and hold -0.217 ns, and after
the second setup +0.098 ns and hold +0.024 ns, with no pin over a slew or load limit on the flow's extraction. The
repair stage took out the decap cells with the fillers at first (``remove_fillers``), and ``scripts/check_layout.tcl``
found 578 of 745 squares without decap; it now removes only the filler cells. The wider filler cells
(``sg13g2_fill_8``, ``sg13g2_fill_4``) were placed again with ``flow/lib/refill.tcl``. The flow's final timing::

    Timing of mode func on 6_final: setup slow 0.212, hold slow 0.092, setup fast 2.609, hold fast 0.011, tns slow 0.000

``scripts/check_layout.tcl`` on the final lane: utilization 52.55%, pins on the south edge 22.5 to 420.1 um west of
the south-east corner, decap 10.71% of the cells with 0 of 745 squares under 3%, 62 spare groups (2.41%, worst
121.8 um), and every layout target met.

The full sign-off run (``signoff run signoff/hde_lane.toml -j 6``, 25 minutes) ended in SIGNOFF FAIL with 21 checks
passing, among them LVS, IR drop, equivalence, rtl, gate-level simulation, bench, coverage and mutants. The misses::

    routing      Min_Area Metal2 8712, Metal3 834, Metal4 238; Metal_Spacing Metal2 2 at 1426.08 773.45 um
    antenna      10 nets, worst ratio 279.92 against 200 on Metal3
    drc          M2.d 26692, M3.d 2165, M4.d 492, M2.b 1, TM2.c (TopMetal2 0%)
    slack        setup -0.057035 ns, u_bank_read.g_bank[2].capture_q[1] to u_bank_read.check_fail, func and mbist
    clocks       clock-pin slew 204.03 ps against 150 at the typical corner, 2 pins
    electrical   slew 0.6378 ns against 0.5952 at bank 0's A_DIN[15]; scan_out[0] and scan_out[1] with no buffer

The minimum-area misses come from the repair stage: it wrote the database after its last extraction, which drops
the router's patches (sign-off says so in a note). Every density rule but TopMetal2's now passes, Activ included: the
wider filler cells and ``scripts/fill_gds.py`` took Activ from 30.8% to over 35%.

Own checks on the final netlists: ``scripts/scan_shift.py`` passes on the lane (2 chains, 3,920 flops, 2,160 shift
cycles) and on the top with the lanes' netlists in it (10 chains, 17,893 flops); ``scripts/four_state.py`` passes on
the top. Both had stopped in Icarus on the SRAM models' array initializers since ``bdec050``; the models now clear
their tables on first use.

Top: routing, sign-off and the rebuilt top
-------------------------------------------

The first routed top (scripts of ``cdffd25``) went from detailed routing (0 violations) to its final stage without a
repair stage: the repair stage's global routing stopped with GRT-0232 there, after hold repair had put buffers on
the lanes' output nets at the channel's east end. Its sign-off (``f08b6c8``, every check but DRC) read setup
-1.588 ns in ``func`` and hold -0.167 ns at the fast corner on the broadcast registers into the lanes, and flat
timing read hold -0.574 ns on the same paths. The clock path of that worst hold path showed the cause: the
registers' delay chain stood ahead of a buffer that the tree builder had put on the port's net, which drives both
the registers' and the lanes' roots, so the chain delayed the lanes as much as the registers::

    clk (in) -> clk_registers_balance_3 .. _0 -> wire8212 -> clk_registers_root   (launch, 4.200 ns)
    clk (in) -> clk_registers_balance_3 .. _0 -> wire8212 -> clk_lanes_root -> ... (capture in u_lane3)

The chain now goes on the root's own input (``f6b5829``), and the top was rebuilt from synthesis::

    Clock balance: lanes' registers at 4.363 ns, clk registers at 2.919 ns (lane insertion 2.253 ns)
    Clock balance: 3 delay cells at the clk registers' root, clk registers now at 4.367 ns
    Timing of mode func on 4_cts: setup slow -0.022, hold slow 0.151, setup fast 2.012, hold fast 0.014, tns slow -0.043
    Timing of mode func on 6_final: setup slow -0.589, hold slow -0.100, setup fast 2.276, hold fast -0.001, tns slow -1.771

Global routing overflowed by 18 and detailed routing ended with 0 violations.

.. image:: second_pass_hde_top.png
   :width: 600

The rebuilt top: the four lanes, the horizontal and vertical channels, the keep-out strip along the east edge (black),
the result banks in the south-east corner, and the top's own logic in the east column and the south strip.

Sign-off of the rebuilt top (``1e5747e``, ``--only function,logic,layout,timing,project,lvs``): 7 checks pass
outright and 13 more pass once their rows from the first pass leave ``signoff/pending`` (gate-level runs from three
random starts and all ones, equivalence, rtl, structure, crossings, placement, macros, grid, antenna, power, corners,
parasitics, the SDC checks). The misses::

    slack        setup -1.2305 ns func (12 endpoints), -0.66367 ns mbist; hold -0.10595 ns at scan_in[8]
    ir           VSS 1.7206 %, VDD 1.1646 % (at most 1); power 237.524 mW, 211.912 mW of it in the lanes
    routing/lvs  one VDD to VSS short on TopMetal2 at 1436.252 21.340 um, at a south supply tap
    lvs          the flow's Metal1 to Metal5 fill missing from the keep-out in the GDS; the lane not signed off
    clocks       clock-pin slew 205.25 ps against 150 at the typical corner, 3 spare flops
    electrical   slew up to 5.736 ns at the broadcast nets' antenna diodes, 753 fF on broadcast repeaters,
                 fanout 16 on clkbuf_0_tck
    levels       the lane's own run fails

Flat timing (``scripts/flat_timing.sh``) on the rebuilt top and the final lane: setup -1.343 ns (func, slow), hold
-0.361 ns (slow) and -0.039 ns (fast) on input ports into the result buffer's scan inputs, and +0.501 ns (slow) and
-0.032 ns (fast) on the paths that cross into the lanes. ``scripts/check_layout.tcl`` on the rebuilt top: the
keep-out, channels, pins, macros and spares pass; decap misses in 53 of 712 squares. The scan shift simulation (10
chains, 17,893 flops) and the four-state reset simulation pass on its netlist. The strict antenna deck, run on the
first routed top's GDS, found 23 items above a ratio of 220, all inside the lane (worst 593.5 on Metal4).

The own checks' bad inputs: ``scripts/test_layout_checks.sh`` fails every planted case with the lane's pins now on
the south edge.
