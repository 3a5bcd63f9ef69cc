Release 1.1 port paths and the candidate top
============================================

Flat timing on the first routed release 1.1 top (``c4e508d``, ``runs/release11_route.rst``) found two port paths
short under sign-off's extraction, although the fix stage, on the flow's extraction, had passed them:

* ``scan_out[6]`` setup -0.350 ns in ``func`` and ``mbist`` at the slow corner. Lane 3's scan output leaves the lane at
  the east end of the horizontal channel. Its last net, from the buffer ``wire6581`` at (3,763, 488) um above the gap,
  ran 5,330 um to the port at (2,924, 0) um, up the east column, west along the whole horizontal channel, down the
  vertical channel and east along the strip, where the pins lie 1,331 um apart. It carried 0.962 pF and had a 4.77 ns
  slew at the port. ``scan_out[2]``, ``[3]`` and ``[7]``, the other scan outputs of the east lanes, ran the same way
  (5,210 to 5,452 um).
* ``m_res_tdata[2]`` hold -0.004 ns at the fast corner.

The short way down, through the gap beside the result banks into the strip, crosses the gap's foot (x 3,700 to 3,900
um, y 100 to 200 um), where the router has no vertical track left. On ``893c640``'s global routes 265 nets cross y
170 um there upright (Metal2 114, Metal4 201, TopMetal1 41), and the foot holds most of the top's 105 overflow: the
input of relay 3 from relay 2 (about 80 nets), the result buffer's nets into the banks' channel and its own nets
between the strip and the east column.

Fixed buffers along the channels (``31b572e``)
----------------------------------------------

The first attempt gave each of the four scan outputs four fixed buffers before placement, along the way that the
router had taken (beside the lane's pin, halfway along the horizontal channel, at the head of the vertical channel's
south half and in the strip below it), and let the pin placer move the four ports west beside them. The build reused
``893c640``'s synthesis and floorplan up to macro placement. Global routing on the clock tree then went wrong:

=============================================  ===================  ===================
Global routes after the clock tree             ``893c640``          ``31b572e``
=============================================  ===================  ===================
Overflow                                       105                  104
Wire length                                    2,244,038 um         2,648,815 um
Nets whose guides exceed 5 mm                  12                   86
Nets across the horizontal channel's middle    85                   105
Flow mode, worst setup and hold                -2.435, -1.808 ns    -6.249, -1.079 ns
=============================================  ===================  ===================

The long nets were relay 2's words into relay 3, whose pins lie 1.1 mm apart, routed round by both channels, and
broadcast nets from the east column that went round lane 1 by the die's north edge, since the horizontal channel was
full. The worst path ran 10.66 ns through one such broadcast net. The build was stopped before detailed routing, and
``736caa6`` takes the fixed buffers out again.

Repeaters along the routed path
-------------------------------

The second attempt left the placement alone and gave the fix stage repeaters: a two-pin net routed over 2,500 um
got ``sg13g2_buf_8`` repeaters every 1,500 um along its routed path, read from the database's wire. On ``c4e508d``'s
routed top (its ``5_route_pre_fix.odb``, 7 threads) the stage found the four scan outputs and one net of relay 3's
input (5,210 to 5,452 um) and gave them 15 repeaters. The rounds:

=====  ==================================================  ==============
Round  Worst setup, ``func``, flow extraction               Change
=====  ==================================================  ==============
1      -0.575 ns, ``scan_out[6]``                           15 repeaters, 24 diodes, 27 drivers
2      -0.093 ns, the residue encoders into relay 0         9 diodes
3      -0.643 ns, ``scan_out[6]``                           3 diodes
4      -0.080 ns, the residue encoders into relay 0
5      -0.150 ns
6      -0.177 ns
=====  ==================================================  ==============

The repeaters mended the four nets at once, but the second round's diodes sent the net between two of them to the
router again, and the new route made that stage 1.86 ns long. The rounds after it moved the residue encoders' paths
by 0.1 ns each way, and the stage failed after six rounds. The idea was dropped, and its code was not committed.

The change that stands (``137dc96``)
------------------------------------

``scan_out`` carries chain data only while ``scan_en`` is 1, and the tester samples it only then. Out of the shift
mode each port shows the register at its chain's end, which no interface defines. The ``func`` and ``mbist`` modes
therefore no longer time setup into ``scan_out`` (``constraints/hde_top/func.sdc``, ``mbist.sdc``); its hold stays in
every mode, and the shift mode times it in full at 40 ns. The interface and the integration notes say so. The four
long routes stay, and are listed below.

For the hold at the result ports, the fix stage now repairs the functional outputs' hold 0.10 ns beyond their budget
(``constraints/hde_top/fix_margins.sdc``, read by the fix stage only). Flat timing counts the ports' budgets from the
mean clock arrival over every register, the lanes' included, and sign-off from the registers that the lanes' views
show, so the two differ on the ports by up to the 0.075 ns seen at ``m_res_tdata[2]``.

The gap's foot: routing resources (``936e7bc``)
-----------------------------------------------

``893c640``'s build, resumed at its repair stage, showed what the foot costs beyond the scan outputs. After the repair
stage had routed every net again, the flow mode read +0.052 ns setup and -1.316 ns hold, and the fix stage's first
check in ``func`` read hold -1.290 ns: the registers' tree net ``clknet_5_24_0_clk_registers_root_net_regs``, from a
buffer in the strip at (2,961, 128) um to eight leaf buffers in the gap and above it, ran 5.3 mm round both channels,
so that ``u_result_buffer.bank_state_q[3]`` was clocked 1.86 ns after the register that launches into it at the fast
corner. The fix stage, which takes its input's worst hold as its floor by default, would have left that miss. The
build was stopped.

The foot's vertical tracks are Metal2, Metal4 and TopMetal1 in the gap, and TopMetal1 over the banks, whose SRAMs
block Metal1 to Metal4 only. TopMetal1's pitch is 2.28 um, about three tracks in a 7.2 um gcell, and the kit-wide 15%
reserve rounds that down to two. Global routing alone, on ``893c640``'s clock-tree database (4 threads):

==============================  ==========  ============  ============  ============
Reserve                         Overflow    Nets over     Clock net     Worst setup,
                                            3 mm          above (um)    hold (ns)
==============================  ==========  ============  ============  ============
Metal4 15%, TopMetal1 15%       105         14            2,433         -2.435, -1.808
Metal4 5%                       12          12            2,095         -1.723, -1.048
TopMetal1 0%                    0           2             2,779         -0.575, -0.364
Metal4 5%, TopMetal1 0%         0           1             1,735         -0.586, -0.264
==============================  ==========  ============  ============  ============

The lengths are those of the nets' route guides; the first row is the build's own global routing (8 threads). The
last row routes ``scan_out[6]`` in 1,548 um, against 6,386 um. ``936e7bc`` sets that reserve in
``flow/hde_top/fastroute.tcl``, which the placer reads too, and holds the fix stage's hold floor at 0. The top placed
and routed with it (synthesis reused from ``893c640``'s build, 8 threads):

* Placement: largest legalization move 145.5 um (``input1527``, a result-port buffer, beside the lower bank).
* Global routing after the clock tree: no overflow, 2,139,156 um (against 2,244,038 um), three nets with guides over
  3 mm, ``scan_out[6]`` 1,627 um and the clock net above 1,015 um; flow mode -0.453 ns setup and -0.672 ns hold.

The top built on it (``936e7bc``)
---------------------------------

The top of ``936e7bc`` ran to GDS with the ECO after it, in a build folder of its own on a clean clone, on release 1.0's
lane build (the lane's RTL, constraints and flow are unchanged), with synthesis reused from ``893c640``'s build and
the steps of ``make top`` from the clock tree on (8 threads).

.. image:: release11_ports_hde_top.png
   :width: 100%

The routed top of ``936e7bc`` (``flow/lib/save_image.tcl`` on ``6_final.odb``).

* Detailed routing converged in 14 iterations and its antenna rounds in 35 minutes::

      violations by iteration:  10,517  2,686  2,394  267  68  16  8  8  7  7  7  3  3  0

* The repair stage read -0.481 ns setup and -0.508 ns hold in the flow mode, changed 1,350 nets and routed them
  again (clean after eight iterations), added 37 antenna diodes (clean after twelve more) and left -0.418 ns and
  -0.325 ns in the flow mode.
* The fix stage, in ``func`` with both floors at 0, was clean after one round: 9 antenna nets and 2 loads mended,
  setup -0.110 to +0.068 ns and hold -0.313 to +0.033 ns on the flow's extraction.
* The metal-only ECO built on it.

Sign-off of the lane, on the same lane GDS as release 1.0's: **SIGNOFF PASS**, 29 checks, ``mutants`` among them with
the bench of ``d587d6d``. The top's and the ECO's sign-off ran side by side, beside the own checks and beside the next
build, and found:

* The top: **SIGNOFF FAIL**, 26 checks passing, ``drc``, ``lvs``, ``clocks`` and ``levels`` failing. ``slack``
  passed in every mode at both corners (60 items; worst setup +0.0676 ns, hold +0.0326 ns), with ``electrical``,
  ``routing``, ``grid``, ``equiv``, ``rtl``, ``crossings``, ``constrained``, ``exceptions``, ``bench``, ``gatesim``,
  ``coverage``, ``mutants`` (27 of 30 and 17 of 20), ``power``, ``ir`` and ``macros``. Its power (26.84 mW) and IR
  drop (VDD 0.331%, VSS 0.210%) leave the lanes out, since ``levels`` failed (below): release 1.0's top, with each lane
  at its own run's 53.00 mW, read 238.47 mW and 0.795%.
* The ECO: **SIGNOFF FAIL**, 26 checks passing, ``drc``, ``lvs``, ``clocks``, ``levels`` and ``faults`` failing;
  ``frozen`` passing, worst setup +0.0676 ns, hold +0.0327 ns, 195 nets rerouted.
* ``clocks`` failing at the map input stage: ``port_skew`` in ``func`` and ``mbist`` at the slow corner, 0.628 ns
  (at most 0.5), the 52 input-stage registers at 3.44 to 3.56 ns against the mean of 4.07 ns. The whole map relay's
  tree was 0.7 ns early (relay 0 to 3 at 3.39 to 3.62 ns, the receiver at 4.02 to 4.40 ns).
* ``lvs`` and ``levels``: no run of the lane had judged the lane's GDS that they read. The lane's sign-off had run on a
  copy of release 1.0's filled GDS, and the build's own fill then wrote the lane's GDS again, equal in every shape but
  with new dates in its cell records. ``make signoff`` fills the lane before its sign-off, so this is the trial's own
  order, not the design's.
* The top's ``drc``: ``metal1_pin_Offgrid`` inside lane 1 (16,384 shapes reported, the first at (2,692.61, 2,365.86)
  um). Release 1.0's top DRC held the signed-off lane as a black box; with ``levels`` failing as above, this run
  checked inside it. Whether a lane judged on its own GDS is held as a black box again is for the next run to show.
* The ECO's ``faults``: the planted release 1.0 clear (``tests/cases/status_clear_two_cycles.patch``) failed the
  ECO's ``rtl`` proof in its ``clocks`` item (the clear's register ``u_regs.status_write_seen_q`` on ``reg_clk``
  where the netlist has it on ``clk``), not in ``registers``, which the entry named. The entry now names
  ``rtl:clocks``; ``faults`` alone then passed, 4 of 4, on this build.
* The ECO's ``drc``: the kernel stopped its KLayout run when the machine's 48 GB ran out, with the top's DRC
  (17.5 GB), the strict antenna deck and the next build beside it. ``a2b50cf`` runs the own checks that read whole GDS
  files after the sign-off runs.

The own checks on this build (``scripts/signoff.sh`` with ``OWN_ONLY=1``, beside the sign-off runs): 18 of 19 passed.
The layout targets (decap in every 50 um square included), the scan shift through every chain (10 chains, 18,169
elements), the four-state reset, the proof of the ``scan_in`` exception, the pin grid, the base-layer XOR of the ECO
and every bad input passed. Flat timing passed in every mode at both corners: setup +0.068 ns and hold +0.181 ns at
the slow corner, hold +0.031 ns at the fast. The strict antenna deck failed: 26 items, 2 over 220, both on one gate
inside lane 1 at (3,424, 1,449) um, beside the lane's broadcast pins, at a ratio of 440.3 on Metal3; four others lie
at 200.5 to 200.8 on Metal4. That gate's net has not been traced yet.

The port skew comes from the clock tree's balance. ``flow/hde_top/balance_clocks.tcl`` brings each tree to the lanes'
registers on placement estimates, and the platform estimates every clock wire at Metal2's 2.49 ohm/um, while the
trees' long nets route on Metal3 to Metal5 (0.63 to 1.54 ohm/um). The relay's tree runs the length of the strip. On
this build's clock-tree database the estimate read the input stage at 4.27 ns, where its routed wires read 3.61 ns
(without sign-off's derates); the short registers' tree was within 0.08 ns. At the slow corner, without derates:

==============================  ============  ===========  ===========  ===========
Clock arrival (ns)              Metal2 (the   Mean of M3,  Mean of M4,  Routed
                                platform's)   M4, M5       M5
==============================  ============  ===========  ===========  ===========
Map relay root, input           2.367         1.971        1.840        1.947
Input stage register            4.268         3.671        3.479        3.610
Relay 1 register                4.359         3.738        3.533        3.752
Relay 3 register                4.228         3.675        3.489        3.791
Registers' root, output         2.478         2.476        2.450        2.562
==============================  ============  ===========  ===========  ===========

``82ac798`` sets the clock wire to the mean of Metal3 to Metal5 before the balance. Its top, from the clock tree on and
with the same placement, balanced the relay's tree with five delay cells where ``936e7bc`` had two, and global routing
had no overflow (flow mode -0.430 ns setup, -0.374 ns hold). Its detailed routing needed 27 iterations to reach no
violation (11,203 2,885 2,487 266 91 77 77 29 ... 1 0), where ``936e7bc``'s needed 14, and the antenna rounds after it
then stood at 82 violations: from 18:32 one thread of the router worked alone on one net (``FlexDRWorker::routeNet``)
and wrote nothing for more than 50 minutes. The build was stopped then, and its sign-off has not run.

Not done
--------

* The release run (one uninterrupted ``make signoff`` on a clean clone from an empty build folder, with
  ``SIGNOFF_RELEASE=1``), the recorded figures, and the views of release 1.1.
* The strict antenna deck's gate in lane 1 at a ratio of 440.3.
* The top's ``drc`` with the lane judged on its own GDS, and IR drop with the lanes' power.
* The scan outputs' constraint stays as ``137dc96`` set it: with ``936e7bc`` their routes are short again, but their
  ports need only the shift mode's setup.
