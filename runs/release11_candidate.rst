Release 1.1 candidate build
===========================

The trial build of ``936e7bc`` (``release11_ports.rst``) left two faults open: the strict antenna deck's gate inside
lane 1 at a ratio of 440.3, and, on ``82ac798``'s top, detailed routing whose antenna rounds did not end. This record
traces both, gives the changes of ``9b0a67b``, its candidate build of release 1.1 (SIGNOFF PASS on the lane, the top
and the ECO; the strict antenna deck failing on two lane inputs), the trace of those and the change of ``6b25c99``,
and the second candidate on it.

The strict antenna deck's gate in lane 1
----------------------------------------

The deck's two items over 220 on ``936e7bc``'s top GDS are the two gate fingers of one cell at (3,423.90, 1,448.34)
and (3,423.90, 1,450.21) um, 24 um inside lane 1's south edge: ``m3_ratio`` 438.8 and ``sum_m1_m3`` 440.3, with no
diode and no driver joined up to Metal3, and ``m4_ratio`` 0, where the driver joins. The lane's final database places
``input600`` (``sg13g2_buf_1``) there, lane-local (1,520.16, 22.68) um, the lane's input buffer of ``rst_n``.

On the top's final database ``u_lane1/rst_n`` and ``u_lane3/rst_n`` hang on ``net9308``, driven by ``fanout9314``
from (3,821.56, 699.91) um: Metal4 up the east column to y 1,423.8 um, then 378.2 um of Metal3 west along the
horizontal channel to lane 1's pin, and Metal2 down into the lane. No diode is on that net. On the global-routed and
detail-routed databases the same pins were on ``net7233``, with the two diodes that ``flow/hde_top/antennas.tcl``
had put beside them. The repair stage (``flow/lib/eco.tcl``) had buffered that net for fanout (``repair_design``: 11
fanout violations, 58 buffers in 13 nets); the new buffer took the lanes' pins, and the diodes stayed on the
driver's side.

A report of every lane input pin and every top-level gate that a lane output drives, for a diode on its net within
20 um (``flow/lib/edge_diodes.tcl`` with its report flag), on ``936e7bc``'s top:

======================  ====================  ======================================================
Database                Pins and gates        Without a diode within 20 um
======================  ====================  ======================================================
``5_1_grt.odb``         404                   0 (201 have none within 10 um)
``6_final.odb``         404                   111: 16 of lane 3's broadcast inputs on the repair
                                              stage's ``eco_drive`` buffers, the lane-output gates of
                                              its new ``eco_drive`` buffers, both ``rst_n`` pins of
                                              lanes 1 and 3, a hold buffer on a lane output
======================  ====================  ======================================================

Only the reset's pin broke the deck, since on the other nets the driver or a diode joins below Metal3; the rest had
no diode of their own all the same.

The router's antenna rounds on ``82ac798``'s top
------------------------------------------------

The top's detailed routing was run again from ``82ac798``'s global routes (8 threads, as the build ran it) with the
flow's antenna rounds left out (``SKIP_ANTENNA_REPAIR_POST_DRT=1``), to see what they were given. It gave the same
27 iterations (11,203 2,885 2,487 266 91 77 77 29 29 23 22 22 10 10 9 ... 2 2 1 1 0) in 18 minutes, so the stage
repeats exactly, and its antenna check found 112 nets (124 pins) over a ratio, against 13 nets on ``936e7bc``'s
top. The first round had put 203 diodes among them, and its routing stalled on one thread.

The rounds' work does not reach the design: the top's repair stage takes every signal wire off and routes the level
again, with its own antenna repair on the global routes (30% margin) and a diode round after its detailed routing
(``::hde_route_all`` in ``flow/lib/eco.tcl``), so only the rounds' diodes were kept, and the stage adds its own where
the new routes need them.

The changes (``9b0a67b``)
-------------------------

* ``flow/lib/edge_diodes.tcl``: ``::hde_edge_diodes`` gives every lane input pin, and every top-level gate that a
  lane output drives, a diode beside it where its net has none within 20 um. The repair stage runs it after its
  repairs, and the fix stage after its own in each round; in the lane, which holds no lane, it finds nothing.
* ``Makefile``: the top's detailed routing runs without the antenna rounds (``SKIP_ANTENNA_REPAIR_POST_DRT=1``). The
  lane's routing keeps them.

The candidate build of ``9b0a67b``
----------------------------------

The candidate is ``9b0a67b``'s design, built in a folder of its own on a clean clone (8 threads): release 1.0's lane
build (the lane's RTL, constraints and flow are unchanged since ``8be9a39``), the top from ``936e7bc``'s placement
(the placement's inputs are unchanged since), its clock tree and global routes from ``82ac798``, and from detailed
routing on as ``9b0a67b``'s ``make top`` runs it; then ``make eco``, ``scripts/signoff.sh`` with ``SIGNOFF_RECORD=1``
and ``make views``, as ``make signoff`` runs them.

* Clock tree: the relay's root took five delay cells and the registers' root four, which brought the relay's
  registers to 3.650 ns and the registers to 3.653 ns on the wire estimate of ``82ac798``. Global routing had no
  overflow (flow mode -0.430 ns setup, -0.374 ns hold).
* Detailed routing: 27 iterations, as above, in 18 minutes.
* The repair stage read -0.048 ns setup and -0.016 ns hold in the flow mode on the extracted routes (``936e7bc``'s:
  -0.481 and -0.508 ns). It gave 110 lane pins and gates a diode (both ``rst_n`` pins among them), added 88 decap
  cells, changed 1,221 nets and routed the level again: antenna repair on the global routes (88, 12, 0 nets; 18
  diodes), detailed routing clean after 20 iterations, then 57 gate pins still over a ratio, each given a diode, and
  the level routed once more (67, 10, 1, 0 on the global routes; clean after 9 iterations). After it the flow mode
  read +0.162 ns setup and +0.071 ns hold.
* The fix stage (``func``, both floors at 0): clean after two rounds, antenna nets 34 to 1 to 0, five loads mended,
  setup +0.070 ns, hold +0.035 to +0.033 ns on the flow's extraction.

The map relay on its routed top met setup and hold on every hop at both corners (``make report-relay-top
RELAY_STAGE=6_final``), within 0.03 ns of the second candidate's figures below.

Its sign-off (``scripts/signoff.sh`` with ``SIGNOFF_RECORD=1``; the lane first, then the top and the ECO side by side
on 6 threads each):

* ``hde_lane``: **SIGNOFF PASS**, 28 checks passing (``lock``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
  ``record`` not applicable: the build folder lies where no lock folder is beside the project, and ``record``
  writes). Its figures equal release 1.0's but power, 52.99 mW against 53.00 mW.
* ``hde_top``: **SIGNOFF PASS**, 30 checks passing, among them ``clocks`` (33 items: the map input stage's port
  skew, which ``936e7bc``'s top failed at 0.628 ns, is within 0.5 ns), ``slack`` (60 items; worst setup
  +0.0697 ns, hold +0.0724 ns), ``drc``, ``lvs``, ``levels``, ``ir``, ``power`` (238.77 mW with the four lanes) and
  ``mutants``.
* ``hde_top_eco``: **SIGNOFF PASS**, 31 checks passing, ``frozen`` and ``faults`` (4 of 4) among them.

The figures that it recorded, against release 1.0's (``signoff.csv`` as release 1.0 left it):

=========================  =====================  =====================
Figure                     Release 1.0            ``9b0a67b`` candidate
=========================  =====================  =====================
Top setup slack (ns)       +0.007975              +0.069686
Top hold slack (ns)        +0.087773              +0.072383
Top cell area (um2)        316,656                346,324
Top synthesized cells      9,967                  10,964
Top timed endpoints        18,581                 20,231
Top exceptions             22                     24
Top wire length (um)       1,428,690              1,805,770
Top power (mW)             238.474                238.766
=========================  =====================  =====================

The own checks on it: the layout targets of both levels and their bad inputs, the scan shift of the lane (2 chains)
and of the top (10 chains, 18,169 elements) and its bad inputs, the four-state reset, the ``scan_in`` exception's
proof and its bad case, the pin grid, the base-layer XOR of the ECO with its bad input, and flat timing with its bad
inputs passed (21 of 22). Flat timing passed in every mode at both corners: setup +0.070 ns and hold +0.200 ns at the
slow corner, hold +0.068 ns at the fast, the worst hold across a lane's edge +0.087 ns and between ``clk`` and
``reg_clk`` +0.169 ns, both fast. ``make views`` wrote the views of all three. The strict antenna deck failed: 36 items, 4 over 220, two gates inside lane 2, at ratios of 3,501.0 and 848.5 on Metal3; the four items
at 200.5 to 200.8 on Metal4 seen before remain. Lane 1's reset input is clean.

Lane 2's inputs
---------------

Lane 2 is mirrored, and its input pins face the horizontal channel from below. The gates at (1,530.86, 1,372.95) and
(1,432.46, 1,368.95) um are the lane's hold delay cells ``hold13370`` on ``bc_addr[0]`` and ``hold13984`` on
``bc_data[19]``, within 20 um of the lane's edge. On the top, ``bc_addr[0]``'s net runs 1,886 um of Metal3 along the
channel, from lane 2's pin to the east lanes. The diode that ``flow/hde_top/antennas.tcl`` put 13 um from lane 2's
pin joins that Metal3 only through a Metal4 branch, so the router's wires left the lane's gate with the channel's
Metal3 and no diode below Metal4. ``bc_data[19]`` is the same with 435 um of Metal3.

The top's own antenna check could not see either: the lane's abstract view carries no antenna values, so those nets
have no gate at all for it, and a diode placed beside a pin protects only if the router joins it low enough. With
the gate area behind each lane input pin given to the lane's master, the check on this candidate's final database
goes from no violation to three: lane 2's ``bc_addr[0]`` at 3,466.8 and ``bc_data[19]`` at 801.1 on Metal3 (the
deck's 3,501.0 and 848.5), and ``bc_addr[9]`` at 2,041.1, which the deck passed.

``6b25c99``: ``flow/lib/pin_antenna.tcl`` sums, for each lane input pin, the ``ANTENNAGATEAREA`` of every input that
its net reaches inside the lane and the ``ANTENNADIFFAREA`` of the lane's diodes on it, from the kit's LEF files, and
writes ``hde_lane.antenna`` beside the lane's views (``make lane`` runs it as ``pin-antenna``; 87 input pins, 0.109 to
2.90 um2 of gate). The top's repair and fix stages give those areas to the lane's master first
(``::hde_lane_pin_antennas`` in ``flow/lib/edge_diodes.tcl``), so that the repair on the global routes, the check
after detailed routing and the fix stage count the gates inside the lanes. A missing file, a pin that the master
lacks, and an input pin without an entry each stop the stage; the three were run by hand on ``9b0a67b``'s global
routes and stopped it. The areas stay in the database with the master, under a property that keeps a later stage
from adding them twice.

The candidate build of ``6b25c99``
----------------------------------

``faf712b``'s candidate was built as ``9b0a67b``'s was, in a folder of its own on a clean clone (8 threads), from the
repair stage on, on the same detailed routes (the inputs before the repair stage are unchanged), with the lane's pin
antenna file written by ``make lane``'s new step (``pin-antenna``) on release 1.0's lane database; then ``make eco``,
``scripts/signoff.sh`` with ``SIGNOFF_RECORD=1`` and ``make views``. Its recorded figures are those in
``signoff.csv``.

.. image:: release11_candidate_hde_top.png
   :width: 100%

The routed top of ``faf712b``'s candidate (``flow/lib/save_image.tcl`` on ``6_final.odb``).

* The repair stage gave the lane's master the areas of 87 input pins and ran as on ``9b0a67b``'s candidate, with
  the same result (flow mode +0.162 ns setup, +0.071 ns hold). Its antenna check after detailed routing found no
  lane pin: the routes that the strict deck failed came later, from the fix stage's routing.
* The fix stage, clean after three rounds (``func``, both floors at 0)::

      round  antenna    load       setup              hold
      1      34 -> 1    5 -> 0     0.070 -> 0.070     0.035 -> 0.033
      2      1 -> 3     0 -> 0     0.070 -> 0.070     0.033 -> 0.033
      3      3 -> 0     0 -> 0     0.070 -> 0.070     0.033 -> 0.032

  Round 2's routing left three lane 2 inputs over a ratio, ``bc_addr[0]``, ``bc_addr[9]`` and ``bc_data[19]``, the
  nets that the strict deck had failed on ``9b0a67b``'s candidate; round 3 gave each a diode at its pin, and the
  check then found none.
* A weakness of the edge-diode pass: in each of the fix stage's rounds it found 23 to 25 lane pins without a diode
  within 20 um and gave each one, 71 in all, since the legalizer had put the earlier ones farther than 20 um from
  their pins in the crowded channel. The extra diodes load those nets by a diode's input each; the pass should
  measure a diode's place after legalization. It is left as it is for this release, since the figures below were
  recorded with it.

The map relay on the routed top, extracted wires (``make report-relay-top RELAY_STAGE=6_final``)::

    Relay hop s_map inputs  -> u_map_input     117 um: setup slow +1.625 fast +3.914, hold slow +1.035 fast +0.321 (52 endpoints)
    Relay hop u_map_input   -> u_map_relay0    160 um: setup slow +0.484 fast +5.323, hold slow +0.495 fast +0.168 (69 endpoints)
    Relay hop u_map_relay0  -> u_map_relay1   1244 um: setup slow +4.576 fast +6.882, hold slow +0.814 fast +0.285 (69 endpoints)
    Relay hop u_map_relay1  -> u_map_relay2   1240 um: setup slow +4.747 fast +6.973, hold slow +0.978 fast +0.383 (68 endpoints)
    Relay hop u_map_relay2  -> u_map_relay3   1210 um: setup slow +4.169 fast +6.803, hold slow +1.089 fast +0.363 (68 endpoints)
    Relay hop u_map_relay3  -> u_map_rx        630 um: setup slow +2.031 fast +5.829, hold slow +0.317 fast +0.157 (663 endpoints)
    Relay hop u_map_relay0  -> u_map_input     160 um: setup slow +7.014 fast +7.882, hold slow +0.486 fast +0.166 (4 endpoints)
    Relay hop u_map_relay1  -> u_map_relay0   1244 um: setup slow +5.557 fast +7.365, hold slow +1.024 fast +0.372 (4 endpoints)
    Relay hop u_map_relay2  -> u_map_relay1   1240 um: setup slow +6.325 fast +7.594, hold slow +1.463 fast +0.561 (2 endpoints)
    Relay hop u_map_relay3  -> u_map_relay2   1210 um: setup slow +5.697 fast +7.302, hold slow +2.101 fast +0.833 (2 endpoints)
    Relay hop u_map_rx      -> u_map_relay3    630 um: setup slow +5.458 fast +7.302, hold slow +0.769 fast +0.174 (9 endpoints)
    Relay hop u_map_input   -> s_map_tready    117 um: setup slow +4.264 fast +4.838, hold slow +0.914 fast +0.408 (1 endpoints)
    Relay path: 4602 um through pins (0, 88), u_map_input (101, 72), u_map_relay0 (256, 77), u_map_relay1 (1498, 80), u_map_relay2 (2738, 80), u_map_relay3 (3776, 251), u_map_rx (3959, 699)
    Relay setup met on every hop at both corners

The strict antenna deck on its filled top GDS (``scripts/strict_antenna.sh``, 3 threads, 1,268 s, run beside the
sign-off): **passing**, 16 items, 4 over 200 and within 220 (the same Metal4 items at 200.5 and 200.8 at (450, 641)
um), none over 220. Lane 1's reset input and lane 2's three inputs are clean.

Its sign-off (``scripts/signoff.sh`` with ``SIGNOFF_RECORD=1``; the lane first, then the top and the ECO side by side
on 6 threads each), which wrote the figures now in ``signoff.csv``:

* ``hde_lane``: **SIGNOFF PASS**, 28 checks passing, the same figures as on ``9b0a67b``'s candidate.
* ``hde_top``: **SIGNOFF PASS**, 30 checks passing (``lock``, ``frozen``, ``rebuilt`` and ``record`` not applicable),
  ``clocks`` 33 of 33, ``slack`` 60 of 60 (worst setup +0.0697 ns, hold +0.0724 ns), ``drc``, ``lvs``, ``levels``,
  ``ir``, ``power`` (238.78 mW) and ``mutants`` among them.
* ``hde_top_eco``: **SIGNOFF PASS**, 31 checks passing, ``frozen`` and ``faults`` (4 of 4) among them.

Against ``9b0a67b``'s candidate its top has 141 um2 more cell area (the fix stage's diodes), 335 um more wire, one more
timed endpoint and 0.009 mW more power; both slacks are the same.

The own checks of ``scripts/signoff.sh`` on it, as far as they had run when the record landed: the layout targets,
the scan shift of both levels and its bad inputs, the four-state reset, the ``scan_in`` proof, the strict antenna deck
again (16 items, none over 220), the pin grid and the base-layer XOR of the ECO passed. Flat timing and ``make views``
had not ended; ``9b0a67b``'s candidate, whose repair stage is the same, passed both.
