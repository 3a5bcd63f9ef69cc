Third pass
==========

This pass ran the repair stage on the lane again, rebuilt the top from synthesis with a new supply grid and the
repair stage, and signed both off in full, the top's DRC included. Every flow stage used 8 threads. Figures are at
the slow corner (1.08 V, 125 C); "flow mode" is the implementation SDC (``constraints/*/flow.sdc``) and ``func`` the
sign-off mode.

Lane: the repair stage again
----------------------------

The lane was repaired again from its routed database of the second pass (``5_route_pre_eco.odb``, routed with the
scripts of ``903dddc``) by the repair stage of ``bab8882``, two rounds (``make lane``), with a setup margin of
0.3 ns, a hold margin of 0.08 ns and 30% of antenna margin on the global routes. Against the second pass, each
round now also:

* buffers the output ports that logic drives directly: ``scan_out[0]`` and ``scan_out[1]``;
* gives a register over 0.15 ns of clock slew its own clock buffer: two bank 0 capture registers hung on a mid-tree
  clock net 230 um from its driver (226 ps at the slow corner, 204 ps at the typical corner against 150 ps);
* strengthens the drivers of nets whose SRAM inputs read over 0.476 ns, and puts a buffer beside the SRAM's pins
  where the driver is already strong;
* adds decap where a 50 um square holds under 3.5% (11 and 5 squares);
* after the last detailed routing, puts a diode beside each pin still over an antenna ratio and routes the level
  once more (12 nets to 9).

The flow's extraction, in flow mode::

    ECO pass 1, before repair:  setup -0.111  hold 0.009
    ECO pass 2, before repair:  setup  0.230  hold -0.122
    ECO, after repair:          setup  0.265  hold -0.014

Detailed routing ended with 0 violations, and the database is now written before the last extraction, so the
router's patches stay. ``scripts/check_layout.tcl``: utilization 52.73%, decap in all 745 squares (worst 3.58%),
spares 2.40% (worst 121.8 um), every layout target met.

.. image:: third_pass_hde_lane.png
   :width: 600

Sign-off (``signoff run signoff/hde_lane.toml -j 5 --record``, 31 minutes): SIGNOFF FAIL, 22 checks passing. Routing,
clocks and LVS now pass; the record check failed only on its stale pending row, since ``--record`` wrote the
figures. The misses::

    antenna      9 nets, worst ratio 396.28 against 200 (pin level)
    drc          TM2.c, TopMetal2 0% against 25%; no other rule fails
    slack        setup -0.008604 ns, u_bank_read.g_bank[2].capture_q[1] to u_bank_read.check_fail, func and mbist
    electrical   slew 1.014 ns against 1.0 at bank 3's A_BIST_EN; 79.59 fF against 64 on bank 0's A_DOUT[7]

Hold reads +0.0074 ns, power 53.02 mW. The residue check's path reads 0.27 ns worse at sign-off than in the flow in
both passes (+0.212 against -0.057, +0.265 against -0.009): sign-off's timing adds 5% on-chip variation and its slow
corner takes 1.12 times the extracted capacitance (its ``corners`` note), and the flow models neither. Antenna
repair after detailed routing does not converge: each whole routing differs, and the misses move to other nets
(14, 12, then 9 in this run).

Top: the supply grid
--------------------

The second pass read 17 to 20 mV of drop over the whole middle of the top and only 1.5 to 4 mV in the south strip
next to the taps, so the drop was in the upright direction: the TopMetal2 straps run east to west and only 2.2 um
TopMetal1 straps, the lanes' included, run upright. ``flow/hde_top/taps.tcl`` now gives each rail two full-height
TopMetal2 spines of four 30 um bars, cuts the other rail's straps and vias 5 um clear of them, and puts the taps at
the spines' ends. The flow's own drop analysis of the floorplan, with 53 mW set on each lane:
VDD 1.01% and VSS 1.32% on the second pass's grid, 0.54% and 0.57% on the new one. The new taps also end the VDD to
VSS short at the south tap.

Top: flow
---------

Top rebuilt from synthesis on the lane's views of the third pass, with the scripts of ``874c40e`` (``taps.tcl`` of
``bab8882``). A first try at ``bab8882`` was stopped after the clock tree: the flow's new multicycle on ``scan_en``
counted its hold at the launch clock and asked ``reg_clk``'s registers for 26 ns of hold (-25.5 ns, 190 hold
buffers); ``874c40e`` counts it at the capture clock. Then::

    clock tree (flow mode):     setup -0.587  hold 0.030
    global routing:             overflow 26; detailed routing 0 violations
    repair stage, before:       setup -0.588  hold -0.276
    repair stage, after:        setup -0.689  hold -0.019; 15 and 12 overflows, 0 violations

The repair stage (one round, setup margin 0.6 ns, no antenna repair on the global routes, where its rerouting
stopped with GRT-0232 in a trial on the second pass's top) split ``clknet_0_tck`` (16 loads) and one spare clock net,
gave 24 spare flops their own clock buffers, buffered 14 output ports, added 108 decap cells in 62 squares, and put
47 diodes after detailed routing (43 antenna nets to 18). It did not mend the top's worst slews: in flow mode
``test_mode`` is held at 0, and repair leaves a constant net as it is, so its 94 loads across the die (every clock
gate's test enable and the lanes' pins) stay unbuffered.

``scripts/check_layout.tcl`` on the final top: keep-out, channels (no functional cell), signal pin sides, macros,
spares (7.58%, worst 114.5 um) and decap (0 of 712 squares under 3%, worst 3.09%) pass. The taps' sides fail: the
corner spines' tap pins reach the west and east edges too, so the check reads three VDD taps on the west edge and two
VSS taps on the east. ``ca888de`` stops those pins a bar gap short of the side edges; the top was not rebuilt with it.

.. image:: third_pass_hde_top.png
   :width: 600

Top: sign-off
-------------

``signoff run signoff/hde_top.toml -j 10 --record``, with the kit's extra DRC rules left out as a release leaves
them out above 10,000 cells (``signoff/hde_top.toml``). IR drop, the grid, routing (no short), clocks, macros, power,
gate-level runs, equivalence, rtl, crossings and the SDC checks pass, and LVS passes but for the lane's own clean run.
The misses::

    antenna      18 nets, worst ratio 802.3 against 200 (pin level)
    electrical   slew up to 5.694 ns (limit 2.507) at 114 pins, test_mode's net; 1224 fF (limit 600) on place7609/X,
                 a repeater on the BIST's lane fail flags
    slack        setup -1.0545 ns, scan_in[2] to u_lane1/scan_in[0], func (4 endpoints) and mbist (2);
                 hold -0.007867 ns, u_map_rx.fifo_column_q[7][0] to u_map_rx.frame_number_q[2] SCD (3 endpoints)
    lvs          inside/hde_lane: the lane has no clean run of its own
    levels       the lane's own run fails
    drc          25,168 markers (kit's deck, extra rules out, 42 minutes): fill width and fill spacing on Metal1 to
                 Metal5 (MxFil.a2 7,439, MxFil.c 1,341) where the top's fill lies inside the lanes near their edges,
                 over the lanes' own fill; TM2.b 4, at (65.10, 41.34) and every 40 um up the VDD west spine;
                 metal1_pin_Offgrid 16,384, all at (2692.61, 2365.86) inside lane 1. Every density rule passes.

The fill markers come from the flow's density fill, which fills the whole die and so the lanes' edges too.
``84b5b7f`` takes that fill out within 1 um of every block (``flow/hde_top/keepout_fill.tcl``; on this pass's
filled database it took out 37,274 shapes); the top was not rebuilt with it in this pass. The TopMetal2 spacing and
the off-grid pin markers were not examined in this pass.

The setup misses are scan inputs into the lanes' scan inputs: the lane's timing view keeps the scan input's setup
arc, although inside the lane ``scan_en`` at 0 deselects it. The scheduler's paths of the second pass (-1.231 ns)
now meet.

Own checks
----------

* ``scripts/scan_shift.py``: passes on the lane (2 chains, 3,920 flops, 2,160 cycles) and on the top with the lanes'
  netlists (10 chains, 17,893 flops).
* ``scripts/four_state.py``: passes on the top.
* ``scripts/flat_timing.sh`` on both final netlists with sign-off's parasitics: FAIL. Setup -0.828 ns (func and mbist,
  slow), hold -0.053 ns (slow) and -0.026 ns (fast); the paths that cross into the lanes read hold +0.531 ns (slow)
  and +0.145 ns (fast), and those between ``clk`` and ``reg_clk`` +0.519 and +0.142 ns. 112 drivers have parasitics
  only in part (137 on the second pass), which the check also fails; their cause is not examined yet.
* ``scripts/strict_antenna.sh`` on the filled lane: 27 gates and rules over the limit, 19 above 220 (worst 396.7 on
  Metal3); on the filled top: 57 above 220, worst 3374.4 on Metal3 at a lane 0 input near (1514, 1346).
