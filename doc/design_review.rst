Design review
=============

The findings of the plan's design review are below, each with its failing case and the change to the plan. A second
reading of the plan against the requirements gave the cases S1 to S3. A reading of release 1.0 against the
requirements gave S4 to S6, the review of the release 1.1 change gave R16 to R19, and release 1.1's routed tops
gave S7 to S11. The last column names the test or run that covers each finding and whether it has been run. Bench
runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A source at one beat every 8 cycles gains a row on the lanes every 512 cycles and, after about 21 rows, overwrites rows that a running site row still reads. Valid residues hide it.
     - serious
     - The scheduler holds the write slot while the word would replace a row that the oldest unfinished site row reads (``W >= A + 40``).
     - ``test=pace``: twice the map rate, a whole-frame burst and 15% frame blanking, against the model.
   * - R2
     - With pad offsets up to +24 naming a patch's top row, a site row reads rows ``s-24`` to ``s+27``, so starting it at ``s+24`` reads unwritten rows.
     - serious
     - Site row ``s`` starts once row ``s+27`` is written, leaving 12 rows of run-ahead.
     - ``test=pace``: pads at +24 rows with the map at its slowest legal pace, against the model.
   * - R3
     - The last site rows of a frame wait for rows past 127, so the final map of a descent is never scored.
     - serious
     - Site row ``s`` starts once row ``min(s+27, 127)`` is written. Those sites are edge sites.
     - ``test=pace``: one frame with nothing after it gives all 512 results and ``m_res_tlast``.
   * - R4
     - Edge sites of the first frame after reset read words never written and give random check errors.
     - moderate
     - Edge sites issue no reads and report a fixed word.
     - ``test=edges`` on the RTL. Gate simulation from random starts is open until the first full pass.
   * - R5
     - AXI4-Lite accepts a table write while only the core domain is in reset, so read-back and the lanes disagree.
     - serious
     - The readies fall when either reset acts and stay low until it ends. The register reset is the AXI4-Lite interface's reset and clears the channels, so a transfer not yet answered is lost. Under the core reset alone a transfer accepted before the readies fall is answered. Either reset clears ``run``. The tables reach the lanes at every evaluated frame, as one whole set: a table write waits for the end of a forward, and a register reset restarts it.
     - ``test=resets``: each reset alone in mid-traffic, then a write and a read in the first cycle after it. ``test=register_reset_transfer``: a transfer at each offset of a reset's fall, answered under the core reset, and under the register reset answered or lost with the slave idle after it. ``test=reset_alone_handshake``: from random power-up states, each reset alone in either order, then no response without its own transfer and every register read back as written. ``test=table_forward``: writes and a register reset during a forward, one whole set per frame.
   * - R6
     - BIST entered while lanes run switches ``A_BIST_EN`` next to an active ``A_MEN`` and leaves valid all-zero words in the band.
     - serious
     - ``mbist_en`` holds the receiver, scheduler and result buffer in reset, through ``rst_n`` too, and the enables low two cycles around each ``A_BIST_EN`` edge, also when ``rst_n`` stops a run. Sites restart at the next frame.
     - ``test=bist_midframe``: BIST mid-frame, ``trst_n`` alone mid-BIST, then a frame against the model. ``test=bist_reset_hold``: ``rst_n`` in mid-March and before a run, with a frame offered. ``test=bist_status_reset``: captures of ``MBIST_STATUS`` around ``rst_n`` after a failing run.
   * - R7
     - Scan shift through the reset synchronizer or a registered ``scan_en`` resets the design or turns a lane to capture mid-shift.
     - serious
     - In ``test_mode`` each synchronizer passes the raw reset. Synchronizers and reset and test pin registers stay out of the chains.
     - ``scripts/scan_shift.py``: random data through every chain with every reset pin watched. Second pass: the lane's final netlist passes (2 chains, 3,920 flops, 4,044 reset pins watched) and so does the top's with the lanes' netlists in it (10 chains, 17,893 flops, 18,601 reset pins watched). Closed.
   * - R8
     - A reserved read bit is a constant, so synthesis removes the hooks that the ECO needs.
     - moderate
     - The base keeps ``res_overflow``, the status write strobe and data bit, the read select and the reserved bit's ``reg_clk`` register on a kept tie net. The sticky flop is a ``clk`` spare.
     - ``make check-eco-hooks`` on the synthesized top netlist, in CI. The final netlist and the ECO run are open.
   * - R9
     - A 490 by 1,000 um keep-out leaves an 800 um window 61% empty, beyond what fill can make up.
     - serious
     - The keep-out is a strip at most 280 um wide along the east edge.
     - The kit's density deck on the first filled top GDS. The keep-out on the routed top is 280 um wide and 5.00% of the die, and the fill script reads its lowest 800 um window at 26.0 to 28.3% for Metal1 to Metal5 against the kit's 25% (``scripts/fill_gds.py``, second pass). Third pass: sign-off's DRC on the filled top (the kit's deck, density rules included) passes every density rule, the windows around the keep-out among them. Closed; the top's other DRC markers are fill width and spacing over the lanes' edges, TopMetal2 spacing at a spine and off-grid pin markers in a lane, listed in ``signoff/pending``.
   * - R10
     - Channels with only routing and repeaters are far from spares and hold no decap.
     - serious
     - Channel rows carry decap and a spare group at least every 250 um.
     - ``scripts/check_layout.tcl`` on the final top of the third pass: spares pass (100 groups, 7.58% of the cells, worst 114.5 um), and decap passes in all 712 squares (worst 3.09%), the 50 squares centred in the channels among them (worst 4.20%), since the repair stage adds decap where a square holds under 3.5%. Fourth pass: spares pass (7.50%, worst 115.1 um), and decap fails in 1 of 712 squares (2.72% at 3760, 461 um), where the diode round added cells after the decap top-up. The lane passes both (0 of 745 squares miss). Open. Fifth pass: spares pass (7.35%, worst 115.1 um) and decap passes in all 712 squares (worst 3.26%), since the repair stage tops decap up again after its diode round. Closed.
   * - R11
     - The result banks' vertical Metal4 supply pins cross no layer of the top's grid.
     - serious
     - Metal5 straps over both result banks, joined to TopMetal1.
     - ``signoff`` grid and macros checks at the top. Third pass: grid and macros pass, the lane's abstract included. Closed.
   * - R12
     - A frame-averaged throughput figure reads 512 whatever the lanes take.
     - moderate
     - The top keeps the largest per-site cycle count in ``SITE_CYCLES``, read after a workload that outruns the lanes.
     - ``test=workload`` prints ``FIGURE site_cycles`` and checks it against the frame period. Mutants in CI.
   * - R13
     - The lane outline reads 55 to 56% at sign-off once tree, repair and hold cells are in.
     - serious
     - Utilization is counted on the routed lane and the outline is derived again at RTL freeze.
     - ``scripts/check_layout.tcl`` on the routed lane: 52.46% (first full pass), 52.55% (second pass), 52.73% (third pass) and 52.74% (fourth pass), within one point. Closed.
   * - R14
     - SRAM inputs need about 1 ns of hold at the slow corner, some 870 delay cells a lane.
     - moderate
     - ``A_BM`` tied high, one shared ``A_DIN`` bus a lane, BIST data from few nets.
     - Placed hold at both corners, recorded in runs/.
   * - R15
     - Register-to-core and top-to-lane paths miss hold by 1 to 2.3 ns when the clock trees are unequal.
     - moderate
     - One ``clk`` insertion target for all sinks, and ``reg_clk`` built to the same target.
     - Flat timing across the hierarchy (``scripts/flat_timing.sh``). On the first routed top hold read -0.574 ns (slow) on the broadcast registers into the lanes, since the registers' delay chain stood ahead of a buffer that drives both the registers' and the lanes' roots. With the chain on the registers' root (``f6b5829``) the rebuilt top reads +0.501 ns (slow) and -0.032 ns (fast) across the lane boundary, and -0.361 ns on an input port into the result buffer's scan inputs (second pass). Third pass: across the lane boundary +0.531 ns (slow) and +0.145 ns (fast), and between ``clk`` and ``reg_clk`` +0.519 and +0.142 ns, so the finding's paths meet hold; the check still fails on hold inside the top (-0.053 ns slow, -0.026 ns fast), on setup (-0.828 ns) and on 112 drivers with parasitics in part. Fourth pass: across the lane boundary +0.057 ns (slow) and +0.039 ns (fast), between ``clk`` and ``reg_clk`` +0.556 and +0.160 ns; the check fails on hold at input ports into the map receiver (-0.270 ns slow on ``s_map_tdata[7]``, -0.061 ns fast; first named a removal check, corrected in the fifth pass), setup -0.541 ns and 122 drivers with parasitics in part. Fifth pass: the flow repairs the map and scan inputs' hold with 0.35 ns of margin, and hold meets in every session (+0.132 ns slow, +0.008 ns fast; across the lane boundary +0.223 and +0.082 ns, between ``clk`` and ``reg_clk`` +0.676 and +0.212 ns), so the finding's hold misses are gone; the check still fails on setup inside the lanes (-0.309 ns) and on 108 drivers with parasitics in part. Sixth pass: both were the check's own reading (the kit's later Liberty revision, and the flow's netlists without the antenna diodes); read as sign-off reads them, the lanes meet setup, no driver is annotated in part, hold meets (+0.163 ns slow, +0.011 ns fast; across the lane boundary +0.209 and +0.166 ns, between ``clk`` and ``reg_clk`` +0.688 and +0.244 ns), and the check failed on setup at two of the top's own paths (-0.242 ns), which the top's sign-off also reported. After the top's fix stage ran again with a setup guard in ``func``, the check passes in every mode and corner (setup +0.002 ns, hold +0.163 ns slow and +0.005 ns fast; across the lane boundary +0.215 and +0.172 ns). Closed.
   * - S1
     - An asynchronously asserted reset of one domain reaches the other domain's flops untimed and can leave the scheduler in an illegal state.
     - serious
     - Each internal reset is asserted and released by a flop on its own clock, so the crossing is a timed synchronous path. The minimum lengths include the added cycles.
     - ``test=resets`` and ``test=reset_lengths``: each reset alone, at its minimum length, in every phase of a ``clk`` to ``reg_clk`` transfer.
   * - S2
     - After BIST the scheduler restarts at any slot phase, so map writes meet lane reads in one bank.
     - serious
     - Site start goes only in slot 1, each lane loads its slot counter from it, and ``mbist_en`` holds the lane sequencers in reset.
     - ``test=bist_midframe``: BIST left at a random phase, then a frame against the model.
   * - S3
     - A small disc starts its passes before their planes are fitted.
     - serious
     - The fit has a fixed length per heading and a pass waits for all its planes.
     - ``test=small_disc`` against the model.
   * - S4
     - The map pins stand on the south edge about 3 mm from the west edge, where the requirements put the adjacent map builder with 3.1 ns outside the block. At the chip the map interface cannot meet its budget.
     - serious
     - The map pins move to the west edge at its south end, in the south strip's height, on Metal3. An input stage at the pins and a relay of four register stages carry the words to the receiver beside the scheduler.
     - The floorplan check (map pins on the west edge within the strip, and its bad case with the pins on the south edge): run in CI on the placed top, the bad case failing as planted. The map ports' budgets from the west edge on the full flow's placed top: +3.316 ns into the input stage, +4.800 ns out of ``s_map_tready`` (``runs/release11_placement.rst``). Sign-off on ``936e7bc``'s routed top (``runs/release11_ports.rst``): ``slack`` passing in every mode at both corners, the map ports' budgets met; ``clocks`` failing ``port_skew`` at the input stage (0.628 ns against 0.5 in ``func`` and ``mbist``, slow), mended in ``82ac798``, whose sign-off has not run yet.
   * - S5
     - Scan shift timed ``tck`` at 50 ns, while the tester shifts every chain at 25 MHz and chain 9 holds the TAP's flops, and the ``tck``-to-``clk`` exceptions applied in shift too, so chain 9's links between clocks had no hold check.
     - serious
     - In ``shift`` all three clocks run at 40 ns as one synchronous group and the exceptions between ``tck`` and ``clk`` apply in ``func`` and ``mbist`` only.
     - Sign-off ``timing`` in ``shift`` at both corners: run on release 1.0's routed top with the new constraints, one miss (the BIST enable's synchronizer, -3.879 ns hold slow), which the flow now repairs. On release 1.1's routed top (``936e7bc``): ``slack`` passing in ``shift`` at both corners.
   * - S6
     - A set of ``framing_error`` (and of ``res_overflow`` after the ECO) in the first core cycle of a clearing write's register cycle was cleared again in the second core cycle, so software could miss an error that came with its own acknowledge.
     - moderate
     - The clear lasts the first core cycle of the write's register cycle only, from a ``clk``-domain pulse that each write makes once, and a set in that cycle wins.
     - ``test=registers``: each set classed by its core cycle against the clear's register cycle, run and passing; it fails on ``tests/cases/status_clear_two_cycles.patch`` (a ``[[fault]]`` of the top). The ECO's ``test=backpressure`` reads again after each first-cycle drop, and the ECO's ``rtl`` proof must fail on the same patch (a ``[[fault]]`` of the ECO): run on ``936e7bc``'s ECO, failing in ``rtl``'s ``clocks`` item, which the entry now names.
   * - R16
     - Chain 9 holds ``tck``, ``reg_clk`` and ``clk`` flops. A ``tck`` flop whose clock arrives about 1.2 ns before the next ``clk`` flop's loses a bit on every shift at the fast corner, and no check reported it.
     - serious
     - All three clocks run at 40 ns as one synchronous group in ``shift``, every change of clock along a chain has a lockup latch, and the chains are ordered so that shift hold is met at the fast corner.
     - Sign-off ``timing`` in ``shift`` at the fast corner with no exception between the clocks, and the scan shift simulation through every chain on the final netlist, which now fails on a change of clock without a lockup latch (bad case run). On release 1.0's top: latches at both changes of clock in chain 9, shift hold +0.275 ns across ``clk`` to ``reg_clk``. On release 1.1's first routed top (``c4e508d``, ``runs/release11_route.rst``) the scan shift simulation passed through all 10 chains (18,169 elements); on ``936e7bc``'s top the scan shift simulation passed through all 10 chains again and sign-off ``slack`` passed in ``shift`` at both corners.
   * - R17
     - ``tdo`` changes on ``tck``'s falling edge (20 ns) and would have to reach the pin by 19.75 ns in ``shift`` at 40 ns under the TAP's 20 ns budget, about -1 ns of slack.
     - moderate
     - The TAP's port budgets apply in ``func`` and ``mbist``, since the TAP carries no transfer while ``scan_en`` is high.
     - Sign-off ``timing`` (``sdc``, ``constrained``, ``exceptions``) on release 1.0's top with the new constraints: passing. On release 1.1's routed top (``936e7bc``): ``sdc``, ``constrained``, ``exceptions`` and ``slack`` passing in every mode, the TAP's ports included.
   * - R18
     - ``mbist_en`` comes from a TAP register in chain 9, so a pattern with a 1 in it raises the BIST hold two cycles later and would clear the relay's and input stage's flops mid-shift.
     - serious
     - The BIST hold joins the stages' reset ahead of the ``test_mode`` bypass, as for the receiver: they take ``hold_rst_n``.
     - The scan shift simulation with random data through every chain on the final netlist, with a bad case in which the hold bypasses ``test_mode`` (``tests/cases/scan_bist_hold_bypass.py``): run on release 1.0's netlist with the receiver's pin registers standing in, failing as planted, and on release 1.1's first routed top (``c4e508d``) with the real input stage and relay, failing as planted (the stages' reset pins unknown while shifting), while the true netlist shifted clean.
   * - R19
     - The FIFO stands beside the scheduler in the east column, so the map path is about 3,800 um east and up to 1,300 um north. Two stages in the strip would leave a last hop of about 2,650 um.
     - minor
     - The length is taken from the placed FIFO, and four relay stages stand at most about 1,250 um apart along it, the last in the east column.
     - ``make report-relay-top`` on the placed top at ``c51c396``: every hop meets setup and hold at both corners, hops of 117 to 1,233 um (``runs/release11_placement.rst``). Run. On the routed top of ``c4e508d`` with extracted wires: every hop met setup and hold at both corners, the least +0.349 ns setup (residue encoders into relay 0) and +0.078 ns hold (relay 3 into the receiver), ``runs/release11_route.rst``. Run.
   * - S7
     - The strip reaches the east column only through the 98 um gap beside the result banks and over the banks on TopMetal1, and global routing ran out of vertical tracks at the gap's foot. It took nets between the strip and the east column round both channels: a net of the registers' clock tree 5.3 mm long, clocking a result-buffer register 1.86 ns late (hold -1.290 ns in ``func``), and the east lanes' scan outputs 5.2 to 5.5 mm long behind one buffer.
     - serious
     - The top reserves 5% of Metal4 and none of TopMetal1 for global routing, whose 2.28 um pitch the kit-wide 15% rounded from three tracks a gcell to two (``936e7bc``).
     - Global routing of ``893c640``'s clock-tree database: 105 overflow and 14 nets over 3 mm before, none and one after (run). ``936e7bc``'s top routed with no overflow, and its sign-off ``slack`` passed in every mode at both corners (run, ``runs/release11_ports.rst``).
   * - S8
     - ``scan_out`` was timed in ``func`` and ``mbist`` at half the core period, although it carries chain data only while ``scan_en`` is 1 and the tester samples it only then.
     - minor
     - Setup into ``scan_out`` is not timed in ``func`` and ``mbist``; its hold stays in every mode and ``shift`` times it in full (``137dc96``). The interface says the port is valid only while ``scan_en`` is 1.
     - Sign-off ``exceptions``, ``constrained`` and ``slack`` on ``936e7bc``'s top (run, passing); the scan shift simulation, which shows each port to be its chain's end (run, passing).
   * - S9
     - The map relay's clock tree, which runs the length of the strip, was balanced on the platform's clock wire estimate (Metal2's resistance) and came out 0.66 ns early on its routed wires, so that the input stage's port registers stood 0.63 ns before the mean arrival, against 0.5 ns allowed.
     - serious
     - Clock wires are estimated at the mean of Metal3 to Metal5 for the balance (``82ac798``).
     - On ``936e7bc``'s clock-tree database the new estimate came within 0.06 to 0.12 ns of the routed arrivals (run). Sign-off ``clocks`` on the candidate top of ``9b0a67b``, which carries ``82ac798``'s clock tree: 33 of 33 items passing, port skew included (run, ``runs/release11_candidate.rst``).
   * - S10
     - The top's repair stage buffered the reset net into lanes 1 and 3 for fanout, and the diodes that the top had put beside the lanes' pins stayed on the driver's side: lane 1's reset input buffer was charged by 390 um of the top's Metal3 (strict antenna deck 440.3, limit 200). On the next candidate the deck found two of lane 2's input delay cells at 3,501 and 848.5, where a diode beside the pin joined the channel's Metal3 only through Metal4: the top's antenna check saw no gate behind a lane pin at all.
     - serious
     - The repair and fix stages give every lane pin, and every gate that a lane output drives, a diode again where a repair split its net (``9b0a67b``); the lane's flow writes the gate area behind each input pin, which the top's repair and fix stages give to the lane's master, so that their antenna checks and repairs count the gates inside the lanes (``6b25c99``), and a diode for a lane pin goes at the pin (``faf712b``).
     - The strict antenna deck on the top's GDS (own check): on ``9b0a67b``'s candidate lane 1's reset input was clean, and lane 2's two inputs failed (run). On that candidate's final database the top's antenna check with the lane's gate areas found lane 2's two inputs, which it had passed without them (run). On ``faf712b``'s candidate the fix stage's check found lane 2's three inputs and mended them, and the deck passed, none over 220 (run, ``runs/release11_candidate.rst``).
   * - S11
     - The flow's antenna rounds after the top's detailed routing on ``82ac798``'s top (112 nets over a ratio, 203 diodes) stalled on one router thread for over 50 minutes, and their wires would have been discarded by the repair stage, which routes every net again.
     - moderate
     - The top's detailed routing runs without antenna rounds (``SKIP_ANTENNA_REPAIR_POST_DRT=1``, ``9b0a67b``); the repair stage repairs antennas on its own routes.
     - The top of ``9b0a67b``'s candidate: detailed routing in 27 iterations and 18 minutes, the repair stage's two routings clean, the fix stage clean after two rounds, and sign-off ``antenna`` and ``drc`` passing (run).
