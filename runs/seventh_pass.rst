Seventh pass: the release run
=============================

Both levels were rebuilt from an empty build folder on a clean clone, and the metal-only ECO was built on the rebuilt
top. Flow steps ran at 8 threads, the ECO's at 6. Figures are at the slow corner (1.08 V, 125 C) unless named;
"flow mode" is the implementation SDC (``constraints/*/flow.sdc``) and ``func`` the sign-off mode.

How the run went
----------------

* ``make signoff`` started on a clean clone of ``9c78bc5`` with an empty build folder. The lane went through
  synthesis, placement, the tree, routing, the repair stage, the fix stage, the final stage and its views; the top
  through synthesis, the tree, global and detailed routing.
* The top's repair stage then stopped on GRT-0232 (below), and so did the run. ``db0fcbb`` gives the repair on the
  global routes the level's congestion allowance. The clone moved to ``db0fcbb`` (its other changes are the ECO's
  files, which the base levels do not read), and the run went on from the top's repair stage in the same build folder:
  the steps of ``make top`` from ``eco`` on, ``make fill-lane``, ``make fill-top`` and ``make eco``.
* The lane's sign-off passed. The top's first sign-off failed two checks: ``crossings`` (chain 9 now ends on bit 7 of
  the TAP's data register, which the entry named as bit 8) and ``clocks`` (204 ps at the lockup latch
  ``scan_lockup_9_0``'s ``GATE_N`` at the typical corner, against 150 ps). The ECO's first sign-off also failed
  ``antenna`` (a net that the router had rewired), ``routing`` (6 fill shorts) and ``crossings`` (its configuration
  read ``related_clocks`` as an entry of ``[vars]``). Both runs were stopped once the causes were known.
* ``a7efca4``: the fix stage puts a clock buffer beside a latch enable over the clock slew bound, and the crossing
  entry names the register. The top's fix stage ran again from the repair stage's output (the eco-fix target keeps
  it), then its final stage, GDS and fill. ``23ada5c`` and ``e8741bf``: the ECO's antenna rounds, its fill rule and
  its configuration. The ECO was built again on the new top.
* The sign-off runs were started by hand rather than by ``scripts/signoff.sh``, so that they could run side by side
  (the lane's first, since the top's ``levels`` check reads its verdict); the own checks then ran with ``OWN_ONLY=1``.
  The views followed. The clone is not under the project's parent folder, so ``lock`` had nothing to compare there
  (N/A); ``signoff lock`` in the project's own checkout finds the copies equal.

So the databases come from committed files and an empty build folder, but not from one uninterrupted
``make signoff``, and the top's fix stage ran twice.

Repair stage at the top: GRT-0232
---------------------------------

The repair stage (``flow/lib/eco.tcl``) routes every net again after its edits and repairs antennas on the global
routes. The top's global routing runs with ``-allow_congestion``; the repair's own rerouting of the nets around its
diodes did not, and stopped::

    [INFO GRT-0012] Found 71 antenna violations.
    [INFO GRT-0015] Inserted 95 diodes.
    [INFO GRT-0012] Found 3 antenna violations.
    [INFO GRT-0015] Inserted 3 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A development top built from the same commit at 6 threads stopped the same way after 13 diodes. The sixth pass's top
had passed the same step. With ``-allow_congestion`` on ``repair_antennas`` (``db0fcbb``) the resumed stage found 35,
then 18 violations, inserted 24 diodes and ended at 0 on the global routes; detailed routing left 19 gate pins over,
which its diode round cleared (8 more diodes on the global routes).

Lane
----

* Repair stage: two passes (23 and 4 nets over a slew or capacitance limit), then setup +0.328 ns and hold +0.060 ns
  at the flow's extraction.
* Fix stage, with sign-off's capacitance scaling::

      round  antenna    load       setup (ns)         hold (ns)          seconds
      1      13 -> 2    1 -> 0     0.055 -> 0.061     0.049 -> 0.053     298
      2      2 -> 0     0 -> 0     0.061 -> 0.059     0.053 -> 0.053     236

* Layout (``scripts/check_layout.tcl``): utilization 52.74%, decap in all 745 squares (worst 3.58%), 62 spare groups
  (2.40%, worst 121.8 um).

Lane sign-off (``signoff run signoff/hde_lane.toml -j 8``, ``build/signoff/hde_lane``): **SIGNOFF PASS**, 29 checks
passing (lock, frozen, rebuilt, levels and faults not applicable).

==============================  =====================  =====================
Lane                            sixth pass             seventh pass
==============================  =====================  =====================
Verdict                         PASS, 29 passing       PASS, 29 passing
Setup (func, slow)              +0.001526 ns           +0.067118 ns
Hold (fast)                     +0.027594 ns           +0.053515 ns
Static drop                     0.115%                 0.113% (limit 0.6%)
Power (workload, typical)       53.03 mW               53.00 mW
Antenna nets, DRC               0, none                0, none
==============================  =====================  =====================

The lane's setup margin is back: the sixth pass's database was the fourth pass's routing through the fix stage, whose
rerouting had used up its 0.03 ns target; this one was routed, repaired and fixed with the current flow.

Top
---

* Placement: the largest legalization move is 278.5 um, as before (keep-out at placement not changed).
* Global routing: no overflow (total 0); flow mode setup -0.547 ns, hold -0.182 ns.
* Repair stage: 37 registers on 8 clock nets given a clock buffer of their own, 22 nets strengthened on 71 setup
  paths, 176 nets over a slew or capacitance limit mended, 114 decap cells added; 984 nets changed and every net routed
  again. After it: setup -0.195 ns (flow mode, whose worst endpoint is a ``scan_en`` path that no sign-off mode times)
  and hold +0.085 ns.
* Fix stage, timed in ``func`` with sign-off's scaling, first at ``db0fcbb``::

      round  antenna    load       setup (ns)         hold (ns)          seconds
      1      13 -> 1    0 -> 1     -0.161 -> 0.097    0.088 -> 0.064     341
      2      1 -> 0     1 -> 0     0.097 -> 0.095     0.064 -> 0.062     185

  and again at ``a7efca4``, from the same input, with the latch enable check (round 1 found ``scan_lockup_9_0/GATE_N``
  at 0.255 ns at the slow corner on ``clknet_6_1_0_clk_registers_root_net_regs``, a trunk net, and gave it
  ``clkbuf_fix_1``; round 2 put a diode on that trunk net)::

      round  antenna    load       setup (ns)         hold (ns)          seconds
      1      13 -> 1    0 -> 0     -0.161 -> 0.004    0.088 -> 0.065     281
      2      1 -> 0     0 -> 0     0.004 -> 0.008     0.065 -> 0.065     162

  The second run's setup margin is thinner: its rerouting of 19 nets, the clock trunk among them, took most of it.

.. image:: seventh_pass_hde_top.png
   :width: 600

Top sign-off, first top (``db0fcbb``): stopped after the two failures above were known (``crossings``: chain 9 ends
on ``u_tap.data_shift_q[7]``; ``clocks``: 204.09 ps at ``scan_lockup_9_0/GATE_N``, typical corner, 1 of 2427 pins).

Top sign-off, final top (``signoff run signoff/hde_top.toml -j 7``, ``build/signoff/hde_top``): SIGNOFF FAIL, 29
checks passing; only ``record`` failed::

    fail excepted_endpoints: 2708, recorded as 2704 (within 0.02)

The latch enable's new buffer and the rewired trunk changed the count of endpoints under an exception by four. Run
again with ``--record`` (``build/signoff/hde_top_rec``): **SIGNOFF PASS**, 29 checks passing (lock, frozen, rebuilt, faults and, in a run that records, record not
applicable); every figure as in the first run.

==============================  ==========================  ==========================
Top                             sixth pass                  seventh pass
==============================  ==========================  ==========================
Verdict                         PASS, 30 passing            PASS, 29 passing
Setup (func, slow)              +0.0014 ns                  +0.0080 ns
Hold (fast)                     +0.0055 ns                  +0.0878 ns
Static drop with the lanes      VDD 0.79%, VSS 0.55%        VDD 0.795%, VSS 0.549%
Power (workload, typical)       238.33 mW                   238.47 mW
Clock slew, worst               124 ps                      125 ps
Antenna nets, DRC               0, none                     0, none
==============================  ==========================  ==========================


Metal-only ECO
--------------

``make eco`` patches a copy of the RTL and the bench (``eco/``), synthesizes the patched RTL (flow variant
``eco_synth``), and runs ``flow/hde_top/eco_overflow.tcl`` on the top's final database (flow variant ``eco``): it
finds the five hooks by name, picks the free spare group nearest the status write strobe that lies within 150 um of a
leaf of the core registers' clock tree, and reconnects it. On the final top (``23ada5c``)::

    ECO: sticky bit in spare group 18, 205.8 um from the strobe, clocked from clknet_leaf_226_clk_registers_root_net_regs
    ECO: read gate in spare group 16, 46.3 um from the tie's load
    ECO: 20 nets touched, 21 pins moved
    ECO: 152191 fill shapes lifted
    ECO: antenna round 2: 1 nets over an antenna ratio: net7678
    ECO: 0 nets break an antenna rule
    ECO: 162 nets rewired by the router, 21 of them touched by the ECO
    ECO: 152093 fill shapes put back, 98 left out beside the rewired nets

The first ECO, on the first top, had checked antennas and kept fill out only around the touched nets: sign-off then
found ``net7678`` (a placement buffer's input, which the router had rewired beside the new wires) at 336 against 200
on Metal4, and 6 shorts between the fill and other rewired nets. The stage now checks the whole design and routes each
net over a ratio again with new global guides (one round cleared ``net7678``), and keeps the fill out beside every
rewired net.

``spare_18_gate0`` (NAND2) takes the strobe and the write-data bit, ``spare_18_gate9`` (buffer) delays the clear,
``spare_18_gate7`` (A21OI) and ``spare_18_gate4`` (inverter) form the next state, ``spare_18_flop0`` holds the bit, and
``spare_16_gate6`` (MUX2) takes the bit into the reserved bit's read-data register in place of its tie. No cell was
added, removed, resized or moved. Then the flow's final report, its GDS merge, and the fill (``make fill-eco``).

Two trials on a development top shaped the script:

* Antenna: the drop net runs about 800 um from the result buffer to the spare group. In the first trial its Metal5
  piece at the A21OI's input, joined to the driver only on TopMetal1, read a cumulative ratio of 411 against 200. The
  ECO can add no diode. The global router's jumpers (``repair_antennas -jumper_only``) were tried: the detailed
  routing after them started from 1,801 violations and stopped on DRT-1231 at the spare clock buffer. Both inputs of
  the group's XOR now join the drop net beside the A21OI, adding 0.89 um2 of gate to its 0.24 um2 (the XOR's output
  stays unconnected); the next trial and the release ECO have no antenna violation.
* Hold: without the buffer after the NAND, the path from the write-data bit's ``reg_clk`` register into the bit's flop
  held by +0.012 ns at the fast corner (the ECO stage's own estimate, with sign-off's scaling); with it, +0.056 ns in
  the trial and +0.084 ns on the final top.

The ECO's own timing report (``flow/hde_top/eco_overflow_timing.tcl``, ``func``, sign-off's capacitance scaling) on
the final top::

    worst slack max 0.012    worst slack min 0.065     (whole top)
    through spare_18_flop0/D        setup +6.695  hold +0.084
    through spare_18_flop0/RESET_B  setup +3.988  hold +1.089
    through spare_16_gate6/X        setup +6.132  hold +0.343

On the first top, the base-layer XOR (``scripts/base_xor.py``, 6 base-layer datatypes that hold shapes, 211 s at 3
threads) found no difference; on the final top it runs in the own checks below, with its bad case (the ECO's GDS with
one Activ shape moved).

ECO sign-off (``signoff run signoff/hde_top_eco.toml --record -j 5``, ``build/signoff/hde_top_eco``, on the ECO built
at ``23ada5c`` with the configuration of ``e8741bf``): **SIGNOFF PASS**, 31 checks passing (lock, rebuilt and record
not applicable)::

    frozen       base_layers, pins, outline, TopVia2, TopMetal2: 0 changes
    goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0; nets_rerouted = 182
    bench        17 runs of the patched bench pass, the backpressure run with the bit's cases
    faults       the bit made not sticky (tests/cases/eco_overflow_not_sticky.patch) fails the bench
    equiv, rtl   the ECO's netlist against the patched RTL's synthesis and against the patched RTL
    gatesim      MBIST and TAP among the bench's runs, on the ECO's netlist
    slack        setup +0.012347 ns (the base's path), hold +0.084018 ns (fast, the status write strobe into
                 spare_18_flop0/D)
    clocks       slew 148.28 ps at spare_17_flop0/CLK (typical), against 150 ps; 124.96 ps in the base
    ir, power    VDD 0.796%, VSS 0.549%; 238.48 mW

The clock slew at ``spare_17_flop0`` rose by 23 ps: the ECO took ``spare_18_flop0``'s clock pin off the spare branch
``clknet_5_20_1_clk_spares_root_net``, and the router's new wiring of that net is longer. It passes with 1.7 ps to
spare.

Own checks
----------

``OWN_ONLY=1 SIGNOFF_JOBS=5 scripts/signoff.sh`` on the final databases, with the sign-off runs above: every step
passes, 19 of 19.

* layout: lane utilization 52.74%, decap in all 745 squares (worst 3.58%), spares 2.40% (worst 121.8 um); top decap
  in all 712 squares (worst 3.22%), spares 7.38% (worst 115.1 um), keep-out 280 by 2,043.97 um (5.00%) with no cell
  and no Metal1 to Metal5 shape, channels 38.40 and 37.80 um, the supply taps as planned.
* scan shift: lane 2 chains, 3,920 flops; top 10 chains, 17,895 elements, 2,160 cycles. Four-state reset passes.
* flat timing, every mode and corner::

      mode   corner setup WNS    setup TNS  hold WNS     hold TNS     lane hold  clk-reg hold  result
      func   slow      0.008        0.000     0.114        0.000         0.236         0.799  pass
      func   fast      2.373        0.000     0.068        0.000         0.175         0.275  pass
      shift  slow      3.624        0.000     0.114        0.000         0.236         0.799  pass
      shift  fast      4.336        0.000     0.068        0.000         0.175         0.275  pass
      mbist  slow      0.008        0.000     0.114        0.000         0.236         0.799  pass
      mbist  fast      2.373        0.000     0.068        0.000         0.175         0.275  pass

* strict antenna deck: 16 items, 4 over 200 (worst 200.8, on Metal4 at 449.7, 641.9 um), none above 220.
* pin grid: no design pin shape off the 5 nm grid.
* base-layer XOR of the ECO against the frozen top: no difference (100 s at 5 threads); with one Activ shape of the
  ECO moved, it fails as it must.
* every bad input fails as planted.

Views
-----

``make views`` (6 threads) wrote the views of ``hde_lane``, ``hde_top`` and ``hde_top_eco`` into ``build/views``
(174, 171 and 235 MB), each corner's Liberty in a session of its own. The ECO's slow view reads a worst setup slack of
+0.012 ns, as sign-off does.

Release bars
------------

``signoff run --release`` on the same databases, each in a folder of its own (``build/signoff/hde_lane_release``,
``hde_top_release``, ``hde_top_eco_release``): SIGNOFF PASS for all three, ``hde_lane`` with 29 checks passing,
``hde_top`` with 30 (record now compared, against the figures that the top's recording run wrote), and
``hde_top_eco`` with 32.

Not done
--------

* One uninterrupted ``make signoff`` from an empty build folder, at one commit: this run stopped twice and went on in
  the same folder, and its sign-off runs were started by hand.
* The top's setup margin: +0.0080 ns (ECO +0.0123 ns). The second run of the top's fix stage, which added the latch
  enable's buffer and rerouted its trunk net and 18 others, took the fix stage's own reading from +0.097 to +0.008 ns.
* Keep-out at placement (issue class 6): not changed; largest legalization move 278.5 um.
* The ECO's bench meets drops and clears only as they fall in the backpressure run; the same-cycle order rests on the
  ``rtl`` and ``equiv`` proofs against the patched RTL.
