Release 1.1: useful skew at relay stage 0, and the fix stage's diode pairs
==========================================================================

This record gives the mended top laid out with the relay's useful skew (``b781e9d``) and the fix stage's diode
pairs (``bf069a3``), through its final stages, the metal-only ECO and the sign-off runs. It is not a release run.
The lane is SIGNOFF PASS; the top and the ECO are not: both fail ``crossings``, ``slack`` and ``clocks``, on the
three items below.

The build
---------

* Lane: the lane of ``release11_reserve.rst``'s clean build of ``a66f1e8``, whose files equal those of a clean
  build; no later commit changes the lane's inputs.
* Top: ``release11_reserve.rst``'s second top up to placement (``1ab2229``, whose placement inputs equal main's; its
  synthesis, run again here, gave the same netlist and database), then the tree, global and detailed routing, the
  repair stage, the fix stage, the final stage, GDS and fill at ``b781e9d`` and ``bf069a3``, 8 threads on 8 pinned
  cores. Then ``make eco`` and ``scripts/signoff.sh`` with ``SIGNOFF_RECORD=1``.

Useful skew at relay stage 0
----------------------------

After the tree, 17 delay cells on 8 leaf nets of the relay's tree bring relay stage 0's 16 check-bit registers
from 3.31 to 3.38 ns to 3.95 to 4.03 ns, against 3.346 ns at the input stage's 48 sample registers (slow corner,
placement estimate). The residue path, setup in flow mode at the slow corner, in ns:

=========================================  ====================  ======================
Stage                                      Second top, before    This top
=========================================  ====================  ======================
global routing (``u_map_relay0`` D)        -0.55                 +0.15
repair stage, after its routing            -0.177 (worst)        +0.139 (worst of level)
fix stage, ``func``, sign-off's scaling    -0.617, not converged +0.081, nothing resized
=========================================  ====================  ======================

At the fix stage the path's capture clock is 0.35 ns after its launch clock (3.628 against 3.282 ns), where it had
been 0.33 ns before it. Relay stage 0's check bits reach relay stage 1 with 5.43 ns of setup slack at global
routing; hold into them was +0.13 ns there, from relay stage 0's own ``in_ready``, and the repair stage mended the
level's hold (-0.034 ns after it in flow mode, +0.038 ns in ``func`` after the fix stage).

A repair without input swaps, on the second top's routes (``SKIP_PIN_SWAP=1``, 7 threads, an experiment only):
its reading before routing was +0.360 ns, and after routing -0.044 ns unscaled (with swaps: +0.550 and -0.177). Its
fix stage then read -0.370, -0.404, -0.663 and -0.692 ns in four rounds, each sizing cells on the path and routing
them again, and was stopped. Swaps account for part of the repair's optimism, not all of it.

The fix stage's antenna pins
----------------------------

The first fix stage of this top failed after six rounds on six antenna pins, the scan inputs (``SCD``) of six of
the scheduler's broadcast registers (``bc_data[16]``, ``[20]``, ``[24]``, ``[27]``, ``[28]``, ``[43]``): each sat on
a Metal2 run of about 290 um up the east column (cumulative ratio 280 to 300 against 200). The diodes at each cell
joined the net on Metal3 beside the driver, off the gate's Metal2, and left the ratio unchanged. In trials on that
database, two diodes at the pin's x in the rows above and below the cell put four of five such pins under the limit;
the router's jumpers (``repair_antennas -jumper_only``) left five of six. With the pairs the fix stage was clean
after two rounds::

    round  antenna  load    setup             hold
    1      7 -> 7   1 -> 0  0.081 -> 0.081    -0.004 -> 0.038
    2      7 -> 0   0 -> 0  0.081 -> 0.081    0.038 -> 0.038

.. image:: release11_skew_hde_top.png

.. image:: release11_skew_relay0.png

The pictures show the final top and its south-west corner (x 0 to 520 um, y 0 to 180 um), where the input stage and
its encoders stand at the map pins and relay stage 0 beside them.

Sign-off
--------

``hde_lane``: SIGNOFF PASS, 29 checks (``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable), setup +0.0907 ns, hold +0.0378 ns, 3,818 s beside the own checks.

``hde_top`` and ``hde_top_eco``: SIGNOFF FAIL, each on three checks:

* ``slack``, setup in ``func`` and ``mbist`` at the slow corner: -0.0627 ns from ``s_map_tvalid`` to
  ``u_map_input.samples_q[20]``, 9 endpoints, -0.270 ns in all.
* ``clocks``, port skew of ``clk``: 0.539 ns (at most 0.5), ``u_map_input.samples_q[28]`` at 3.126 ns against the
  registers' mean of 3.665 ns; 41 of 97 port registers over. The input stage's port registers are clocked too early
  for their port budget, which counts from the mean arrival; this also shortens the input path above.
* ``crossings``: the crossing from ``u_tap.u_done_sync.data_out`` (``tck``) to ``u_mbist.u_tap_done_sync.stage1``
  (``clk``) has no ``[[crossing]]`` entry, and the entry for the TAP's done names ``u_tap.status_done``, which matches
  no crossing. The configuration's entry does not name the synchronizer that the BIST status mend added.

``runs/signoff.csv`` holds the figures of these three runs (``SIGNOFF_RECORD=1``), the failing top's and ECO's too.

Own checks that ran in ``scripts/signoff.sh`` before the session ended: the layout checks of both levels and their
bad inputs, scan shift of both levels and its bad inputs, the four-state check and its bad input, and the scan_in
proof with its bad inputs, all passing. The strict antenna deck, pin grid, base-layer XOR, flat timing and views had
not run.

The ``faults`` check of ``hde_top`` ran alone on ``6886616``: 2 of 2 faults fail the bench, passed (1,583 s).
