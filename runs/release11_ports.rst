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

=========================================  ================  ================
Global routes after the clock tree         ``893c640``       ``31b572e``
=========================================  ================  ================
Overflow                                   105               104
Wire length                                2,244,038 um      2,648,815 um
Nets whose guides exceed 5 mm              12                86
Nets across the horizontal channel's       85                105
middle (x 2,800 um)
Flow mode, worst setup and hold            -2.435, -1.808 ns -6.249, -1.079 ns
=========================================  ================  ================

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
by 0.1 ns each way, and the stage failed after six rounds. The idea was dropped.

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

Not done
--------

* The change of the scan outputs' constraint stays: with ``936e7bc`` their routes are short again, but the ports
  still need only the shift mode's setup.
