Release 1.1 routed top: relay 3 beside the banks' channel
=========================================================

These runs routed release 1.1's top for the first time. Each top ran in a build folder of its own on a clean clone,
on release 1.0's lane build (the ninth pass's, whose RTL, constraints and flow release 1.1 leaves alone; the lane's
filled GDS that the first of them wrote equals the ninth pass's byte for byte), with ``make -o lane top
NUM_CORES=8`` and then ``make eco NUM_CORES=8``. They are trials: none is the uninterrupted ``make signoff`` on an
empty build folder that release 1.1 needs, and no release 1.1 figure is recorded in ``runs/signoff.csv`` yet.

.. image:: release11_route_hde_top.png
   :width: 100%

The routed top of ``c4e508d`` (``flow/lib/save_image.tcl`` on ``6_final.odb``): the four lanes, the south strip with
the input stage and relays 0 to 2, the two result banks (green) in the south-east corner with relay 3 in the west half
of the gap beside them, the receiver above the banks, and the keep-out (black) in the north-east.

Detailed routing of the gap blockage
------------------------------------

The last build of the placement record (``baedf04``: relay 3 across the gap's whole width, a soft blockage over the
gap above it; 100 overflow at global routing) was detail-routed on 8 threads. It converged, but slowly::

    violations by iteration:  9,716  3,581  3,373  866  656  531  446  385  300  278  231  ...  3  (64 iterations)

It took 4,914 s and kept three shorts on Metal5, signal nets against the lower bank's VSS strap at y 195.3 to 197.3
um. Release 1.0's top had needed nine iterations. From the fifth iteration on, nearly all of the violations lay over
the lower bank's north edge, x 3,900 to 4,250 um and y 150 to 200 um: shorts on Metal4 and Metal5 against the bank's
supply pins and straps. That edge holds the bank's pins (its Metal2 signal pins face the banks' channel) and its
upright Metal4 supply pins, crossed by the bank grid's Metal5 straps with their vias.

The nets there run between the result buffer's logic at the strip's east end (its lane-select multiplexers, x 3,530
to 3,830 um, y 45 to 147 um) and its control and the banks' write data in the channel between the banks (y 203 to 283
um). Their shortest paths go either up the gap and east into the channel, or east over the lower bank and up across
its north edge, at the same length. Relay 3's region filled the gap's width at the channel's mouth, so the router took
many over the bank. The route guides over the bank's north edge (x 3,856 to 4,273 um, y 150 to 203 um) came to 1,436
against release 1.0's 830, on Metal5 498 against 157.

Three changes were tried, each judged at global routing, and the first in detailed routing too:

==========================================================  ==================================================
Change                                                      Result
==========================================================  ==================================================
relay 3 in the gap's west half, 60% full, soft blockages    guides over the edge 1,091 (Metal5 302); overflow
over the gap's east half and above relay 3                  140 with 2,291,796 um on 4 threads; detailed
                                                            routing on 6 threads: 37 violations after 15
                                                            iterations against 141; taken (``c4e508d``)
relay 3 in the column above the banks, the gap blocked      not placeable within the hops: relay 0 would stand
for cells                                                   at 550 um and relay 1 to relay 2 would be 1,289 um
                                                            (the region script stops above 1,250 um)
Metal4 obstructions over the banks' supply pins             global routing identical to the first, route for
                                                            route: the router counts them already; not taken
==========================================================  ==================================================

Relay 3 stays in the east column, as the specification asks, but only in the gap's west half against the lane, so
that the gap's east half stays free at the mouth of the banks' channel (``flow/hde_top/relay_regions.tcl``).

The first routed top (``c4e508d``)
----------------------------------

============================================  ========  ========
Step                                          ended at  minutes
============================================  ========  ========
start (``make -o lane top``)                  10:20
top synthesis, placement and tree             10:25     5
global routing, detailed routing, antennas    11:04     39
repair stage                                  11:46     42
fix stage                                     12:01     15
final stage, GDS, fill of lane and top        12:05     4
ECO: patched synthesis, ECO stage, GDS, fill  12:14     8
============================================  ========  ========

Placement::

    Relay regions: u_map_relay3, 337 cells, 6267 um2, in (3760.3, 155.0) to (3806.9, 378.0) um, 60% full
    Relay regions: hops of 159, 1240, 1240, 1216, 459 um from the input stage to a FIFO beside the keep-out's south end
    Largest legalization moves (Manhattan, um):
      139.9  input1527 (sg13g2_buf_1) from (4264.4, 74.6) to (4271.0, 207.9)
      136.9  u_result_buffer.result_data_q\[3\]\[6\]$_DFF_P_ (sg13g2_sdfrbpq_1) from (3682.9, 234.8) to (3816.5, 238.1)
    PASS: no cell overlaps the keep-out after global placement

No repair buffer was legalized onto a lane. Global routing after the clock tree overflowed by 81 with 2,245,456 um of
wire (release 1.0: 0 and 1,727,791 um); the flow mode's worst slacks on the global routes were -3.422 ns (setup, a
scan path into a lane, which no sign-off mode times at the core period) and -0.284 ns (hold).

Detailed routing converged in ten iterations and 1,071 s::

    violations by iteration:  7,208  2,537  2,361  186  39  31  11  11  1  0

Antenna repair on the routes then took five rounds (105, 6, 2, 1 and 1 violations found), each with a short detailed
routing that ended clean. The repair stage (``flow/lib/eco.tcl``, one pass) read -1.264 ns setup and -0.263 ns hold in
the flow mode before, changed 1,373 nets, routed them again (clean after 16 iterations) and added 47 antenna diodes;
after it the flow mode read -0.797 ns and -0.187 ns, its worst paths scan paths. The fix stage
(``flow/lib/eco_fix.tcl``, mode ``func``) began at -0.575 ns on ``scan_out[6]`` and after five rounds read +0.026 ns
setup and +0.071 ns hold.

The map relay on the routed top, extracted wires (``make report-relay-top RELAY_STAGE=6_final``)::

    Relay hop s_map inputs  -> u_map_input     118 um: setup slow +0.781 fast +3.398, hold slow +1.645 fast +0.678 (52 endpoints)
    Relay hop u_map_input   -> u_map_relay0    161 um: setup slow +0.349 fast +5.202, hold slow +0.656 fast +0.235 (69 endpoints)
    Relay hop u_map_relay0  -> u_map_relay1   1244 um: setup slow +4.701 fast +6.996, hold slow +0.745 fast +0.235 (69 endpoints)
    Relay hop u_map_relay1  -> u_map_relay2   1240 um: setup slow +4.552 fast +6.896, hold slow +0.881 fast +0.322 (68 endpoints)
    Relay hop u_map_relay2  -> u_map_relay3   1209 um: setup slow +4.487 fast +6.740, hold slow +1.035 fast +0.354 (68 endpoints)
    Relay hop u_map_relay3  -> u_map_rx        630 um: setup slow +2.144 fast +5.945, hold slow +0.175 fast +0.078 (663 endpoints)
    Relay hop u_map_relay0  -> u_map_input     161 um: setup slow +6.802 fast +7.801, hold slow +0.566 fast +0.184 (4 endpoints)
    Relay hop u_map_relay1  -> u_map_relay0   1244 um: setup slow +5.950 fast +7.471, hold slow +0.824 fast +0.286 (4 endpoints)
    Relay hop u_map_relay2  -> u_map_relay1   1240 um: setup slow +6.330 fast +7.589, hold slow +1.474 fast +0.558 (2 endpoints)
    Relay hop u_map_relay3  -> u_map_relay2   1209 um: setup slow +5.753 fast +7.318, hold slow +2.025 fast +0.813 (2 endpoints)
    Relay hop u_map_rx      -> u_map_relay3    630 um: setup slow +5.377 fast +7.247, hold slow +1.306 fast +0.437 (8 endpoints)
    Relay hop u_map_input   -> s_map_tready    118 um: setup slow +4.570 fast +5.080, hold slow +0.647 fast +0.189 (1 endpoints)
    Relay path: 4602 um through pins (0, 88), u_map_input (102, 71), u_map_relay0 (256, 77), u_map_relay1 (1498, 80), u_map_relay2 (2738, 80), u_map_relay3 (3775, 251), u_map_rx (3966, 691)
    Relay setup met on every hop at both corners

Every hop meets setup and hold at both corners with the flow's extraction. The tightest are the input stage's residue
encoders into relay 0 (+0.349 ns slow) and, for hold, the words from relay 3 into the receiver (+0.078 ns fast).

What ran on it, and what it found:

* Sign-off of the lane (``signoff run signoff/hde_lane.toml -j 6``): **SIGNOFF FAIL**, 28 checks passing, ``mutants``
  failing at 25 of 30 caught (83.3%, at least 85%). The lane is release 1.0's, but its mutants are run through the top
  bench, which release 1.1 changed. The survivor that release 1.0's bench caught (by ``test=random +seed=1``) is
  ``rtl/lane/hde_lane_tables.sv:66``, bit 1 of the constant in ``table_entry == TABLE_DISC_BASE + i`` inverted for
  disc entry 23: the random test's draws now give a disc whose two entries concerned are equal. ``record`` passed
  against the lane's recorded figures, which are unchanged. ``d587d6d`` adds two frames to ``test=small_disc`` whose
  tables give every disc row its own half-width in at least one of them, on flat ground with spikes placed so that a
  change of any one row's half-width shows in some site's clearance code. A run of the lane's ``design``, ``bench``
  and ``mutants`` checks with it (``--only``) passed: the bench's 15 runs in 41 s, and mutants 26 of 30, survivor 26
  caught by ``test=small_disc``. With the mutation applied by hand to a copy of the RTL, ``test=small_disc`` alone
  failed on the first new frame (site 120: clearance 228 against the model's 247). The top's ``design``, ``bench``
  and ``coverage`` and the ECO's ``design`` and ``bench`` passed with it (``--only``). Its limits: it shows that a
  fault in every lane changes some site's result, not one lane's fault alone; its half-widths stay below 7, so bits 3
  and 4 of a half-width are not exercised there; an entry that loads on its own write and another's, written last
  by its own, cannot show; and the spikes come from the bench's seeded draws, so a change to the frames before them
  can leave a row change unshown, which the test then reports as a failure.
* Sign-off of the top: started, and stopped after its extraction to free cores for the next build; its verdict was not
  reached. The ECO's sign-off was not run.
* Own checks (``OWN_ONLY=1 scripts/signoff.sh``): the lane's layout targets, scan shift through every chain at both
  levels (top: 10 chains, 18,169 elements), the four-state reset simulation and every bad input passed. Three failed:

  - ``layout_top``: 26 "functional cells in the channels", all of them the fixed return buffers' heads at the
    vertical channel (``flow/hde_top/lane_returns.tcl``), which the check did not list among repeaters;
    ``9510502`` adds them. And one 50 um square of rows at (3,760, 161) um, relay 3's lowest rows, with 1.66% decap
    against 3%: 94% of the square is cells (relay 3's 1,550 um2, the buffers on its nets 761 um2), and the repair
    stage's decap found no free site in it.
  - ``scan_in_top``: the scan_en port reaches the west lanes through a hold delay cell, which the check did not follow
    as a buffer; ``0968857`` follows the delay cells, and the bad case (a lane's scan_en cut) still fails.
  - ``flat_timing`` on the top's sign-off extraction: setup -0.350 ns in ``func`` and ``mbist`` at the slow corner,
    from lane 3's scan output to the ``scan_out[6]`` port (a buffer above the banks drives 2.5 ns of wire to the
    port at (2,924, 0) um, where the fix stage, on the flow's extraction, had left +0.026 ns), and hold -0.004 ns at
    the fast corner into the ``m_res_tdata[2]`` port. Lane 3's scan output leaves it at its north edge, in the
    horizontal channel; the route runs down the east column and the gap and west along the strip, and with the gap
    kept free of cells the path has no buffer between (3,763, 488) um, just above the blockage, and the port.

  The strict antenna deck, the pin grid and the base-layer XOR were not run: they were stopped for cores.

The decap miss sits in relay 3's region, which the stage's cells and the buffers on their nets fill, so it needs room
there before the cells are placed, not after.

Relay 3 at half its region (``9510502``)
----------------------------------------

With relay 3 at half of its region (y 155.0 to 423.4 um) global routing after the clock tree had no overflow, 2,166,004
um of wire, and flow-mode worst slacks of -0.782 ns (setup) and -0.720 ns (hold). Detailed routing converged slowly
again::

    violations by iteration:  7,551  2,977  2,930  433  282  257  251  230  215  170  169

The violations lay over the upper bank (x 4,100 to 4,200 um, y 200 to 500 um), on the receiver's nets: part of the
receiver's FIFO had been placed in the banks' channel below the upper bank, and its nets and scan links crossed the
bank. The run was stopped after eleven iterations.

Relay 3 at 60% with decap in its rows (``893c640``)
---------------------------------------------------

``893c640`` puts relay 3 back at 60% of its region and holds one ``sg13g2_decap_8`` in each of its 59 rows before the
cells are placed (``flow/hde_top/relay_place.tcl``), about 8% of the region's area. Its floorplan is ``c4e508d``'s,
whose results the build reused up to the floorplan stage. Its build, from 12:55 on:

* Placement: every relay hop met setup and hold at both corners (the residue encoders into relay 0 +0.802 ns slow,
  relay 3 into the receiver +2.231 ns), the relay path 4,596 um, the receiver at (3,968, 684) um. The 50 um square at
  (3,760, 161) um held 8.2% decap after the clock tree (184 um2 against 2,233 um2 of cells), where ``c4e508d`` had
  0.7% at that point.
* The clock tree came out differently: the lanes' clock pins at 1.88 ns before balancing, against 2.44 ns in
  ``c4e508d``, and the top's registers balanced to 4.19 ns. Global routing overflowed by 105 with 2,244,038 um; the
  flow mode's worst slacks on the global routes were -2.435 ns (setup, on ``scan_out[3]``) and -1.808 ns (hold, into
  lane 1's ``scan_in[0]`` and broadcast inputs), which the repair stage's hold margin is there to mend.
* Detailed routing converged in ten iterations and 968 s::

      violations by iteration:  7,758  2,839  2,317  314  118  65  10  4  4  0

* The repair stage read -0.351 ns setup and -0.362 ns hold in the flow mode before its repair (``c4e508d``: -1.264
  and -0.263 ns), changed 1,552 nets and routed them again, clean after eight iterations (11,585 2,579 2,145 240 45 7
  7 0). After its first round of antenna diodes (29 gate pins) the routing stood at 83 violations after nine
  iterations (12,692 2,754 2,656 294 132 125 86 83 83) when this record was written, at 14:17. Its later stages, the
  layout check of the decap and its sign-off are not in this record.

Not run
-------

The uninterrupted ``make signoff`` from an empty build folder on a clean clone, the sign-off of the top and the ECO of
release 1.1, the release run (``--release``) and the views of release 1.1.
