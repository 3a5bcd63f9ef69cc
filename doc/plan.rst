KLAIPEDA-HDE hazard evaluator
=============================

KLAIPEDA-HDE scores candidate landing sites on the elevation map that the descent lidar builds. The top level,
``hde_top``, receives the map on a 64-bit AXI4-Stream, adds a residue check to every sample and broadcasts each
stored word to four identical lane partitions, ``u_lane0`` to ``u_lane3`` (module ``hde_lane``). Each lane keeps a
rolling 64-row band of the map in four SRAMs and evaluates one site at a time. The top collects the results in two
ping-pong SRAMs and streams them out. Memory BIST and an IEEE 1149.1 TAP sit at the top.

The kit is IHP SG13G2. The core clock ``clk`` runs at 115 MHz (8.696 ns) at the slow corner, 1.08 V and 125 C.

This page is the specification. Ports and registers are in the interface description, and the floorplan, clocking and
sizes are derived at the end of this page.

Map frame and residue check
---------------------------

A frame is 128 rows by 128 columns of 12-bit unsigned elevations. One beat carries four adjacent samples of one row,
sample ``i`` in bits ``16*i+11`` to ``16*i``, the leftmost sample in field 0. A row is 32 beats and a frame is 4,096
beats. ``s_map_tuser`` marks the first beat of a frame and ``s_map_tlast`` the last beat of each row.

The map input stage replaces bits ``16*i+15`` to ``16*i+12`` of every field with the residue check of its sample::

    check = (1*b0 + 2*b1 + 3*b2 + ... + 12*b11) mod 13

Each data bit has its own nonzero weight below the modulus, so a single flipped data bit changes the weighted sum by a
weight that 13 does not divide, and a single flipped check bit gives a check value that differs from the recomputed
one. Every single-bit upset of a stored 16-bit field is therefore caught. This is the weighted sum code with weights
from the natural series, and its modulus exceeds the number of data bits, as the condition for detecting every single
error requires (Efanov and Pashukov, *Weighted sum codes in a residue ring by an arbitrary modulus for the synthesis of
digital computing devices*, section on codes with weight coefficients from the natural series, Statement 2).

A stored word is exactly 64 bits: four samples with their checks.

Framing
~~~~~~~

The receiver counts beats from the last ``s_map_tuser`` beat. Beat ``n`` of a frame is row ``n div 32``, word column
``n mod 32``. The following are framing errors. Each sets the sticky ``STATUS.framing_error`` bit.

* A beat arrives before the first ``s_map_tuser`` beat after reset or BIST. It is accepted and discarded.
* A beat with ``s_map_tuser`` low arrives after the 4,096th beat of a frame. It is accepted and discarded.
* ``s_map_tuser`` arrives before beat 4,096 of the current frame (a short frame). The beat starts a new frame. A row
  that the short frame received only in part counts as never received. The rows that it never received count as
  written, and sites whose window includes one of them are evaluated on whatever the band holds. Their results are not
  specified, except that a check error is reported as under Score. Edge sites still report their fixed result.
* ``s_map_tlast`` is high on a beat that is not the last of a row, or low on one that is. The beat is stored by its
  count as usual.

Sites
-----

Sites lie on every fourth row and every eighth column: site ``(q, p)`` is sample row ``s = 4q`` and column
``c = 8p`` for ``q`` from 0 to 31 and ``p`` from 0 to 15, and its index is ``16q + p``. A frame has 512 sites. Lane
``k`` evaluates the sites with ``p mod 4 = k``, that is columns ``p = k + 4j`` for ``j`` from 0 to 3.

Coordinates inside a site are offsets from the site sample: ``y`` is the row offset and ``x`` the column offset.

Every sample that the tables can name lies in the site window, rows ``s-24`` to ``s+27`` and columns ``c-24`` to
``c+27``. A site whose window leaves the frame is an edge site: it is interior only when ``24 <= s <= 100`` and
``24 <= c <= 100``. An edge site issues no SRAM reads, because its band rows may never have been written since reset,
and reports a fixed result: edge 1, safe 0, check error 0, heading, tilt and clearance 0. A frame has 200 interior
sites, site rows 6 to 25 and site columns 3 to 12.

Tables
------

Software writes the tables through the register block, and they reach the lanes only as described under scheduling.

Geometry table
  32 entries, entry ``4h + l`` for heading ``h`` (0 to 7) and leg ``l`` (0 to 3). Each holds a signed row offset ``dr``
  and a signed column offset ``dc`` of the leg pad's 4x4 patch, whose top-left sample is ``(s+dr, c+dc)``. Both lie
  in -24 to +24. The eight headings are the pad footprint turned through 90 degrees in steps of 11.25 degrees, but the
  hardware takes the table as given.

Disc table
  48 entries, entry ``i`` for row offset ``y = i - 24``. Each holds a half-width ``w(y)`` from 0 to 24. Sample
  ``(y, x)`` is in the body disc when ``-w(y) <= x < w(y)``.

Limits
  The tilt limit and the clearance limit, 8 bits each, in the units of the tilt and clearance codes below.

Site evaluation
---------------

Pad heights
~~~~~~~~~~~

For each heading ``h`` and leg ``l`` the pad height ``z`` is the largest of the 16 samples of the pad's patch. The
pad's reference point is ``y = dr + 2``, ``x = dc + 2``.

Plane and tilt
~~~~~~~~~~~~~~

For each heading, the leg with the lowest pad height is dropped. When several legs share the lowest height, the one
with the lowest leg number among them is dropped. The other three, in leg order, are ``P1``, ``P2`` and ``P3``, each a
point ``(x, y, z)``. With ``u = P2 - P1`` and ``v = P3 - P1``::

    det  = ux*vy - uy*vx
    numx = uz*vy - uy*vz
    numy = ux*vz - uz*vx

A heading with ``det = 0`` is degenerate: its tilt and clearance codes are both 255 and it is never safe. Otherwise the
plane's gradients are fixed-point numbers with 8 fraction bits::

    q  = floor(|num| * 256 / |det|), limited to 32767
    G  = q if num and det have the same sign, else -q          (Gx from numx, Gy from numy)
    B  = 256*z1 - Gx*x1 - Gy*y1

so that the plane's height at ``(x, y)``, times 256, is ``B + Gx*x + Gy*y``. The tilt code is::

    g    = max(|Gx|, |Gy|) + (min(|Gx|, |Gy|) >> 1)
    tilt = min(255, g >> 4)

that is, the slope in map units per sample with 4 fraction bits, by the usual max-plus-half-min estimate of the
gradient's magnitude.

Body disc and clearance
~~~~~~~~~~~~~~~~~~~~~~~

The disc is read as 4x4 tiles aligned to the site. Tile row ``t`` (0 to 11) covers ``y = 4t - 24`` to ``4t - 21``.
With ``W`` the largest ``w(y)`` over its four rows, it holds ``2m`` tiles, ``m = ceil(W / 4)``, at ``x = -4m + 4u``
for ``u`` from 0 to ``2m-1``. The walker visits tile rows in ascending order and tiles from left to right. The disc
holds ``T`` tiles in all, the sum of ``2m`` over the tile rows.

For every disc sample the height above the heading's plane, times 256, is::

    e = 256*z - (B + Gx*x + Gy*y)

and the heading's clearance code is 0 when the disc is empty or the largest ``e`` is 0 or less, and otherwise
``min(255, floor(e_max / 256))``. All of these values fit in 24-bit signed arithmetic, so the hardware computes them
exactly.

Score
~~~~~

A heading is safe when it is not degenerate, its tilt code is at most the tilt limit and its clearance code is at
most the clearance limit. The site is safe when some heading is safe. The best heading is the safe heading with the
smallest clearance code, then the smallest tilt code, then the lowest heading number. When no heading is safe it is
chosen in the same order among all eight.

A site has a check error when any sample of any word read for it fails its residue check. Every sample of a word read
counts, whether or not the site uses it. A site with a check error reports safe 0, check error 1, and heading, tilt and
clearance 0.

Result word
~~~~~~~~~~~

=====  ===============  ========================================
Bits   Field            Value
=====  ===============  ========================================
8:0    ``site``         site index ``16q + p``
9      ``safe``         1 when some heading is safe
10     ``check_error``  1 when a sample read for the site failed
11     ``edge``         1 for an edge site
14:12  ``heading``      best heading
22:15  ``tilt``         tilt code of the best heading
30:23  ``clearance``    clearance code of the best heading
31     reserved         0
=====  ===============  ========================================

Reads
-----

Each lane stores frame row ``r`` in bank ``r mod 4`` at word address ``32*((r div 4) mod 16) + w``, where ``w`` is the
word column (0 to 31). Rows ``r`` and ``r + 64`` share a place, so the band holds 64 rows. Any four consecutive rows
lie in four different banks, so one read slot returns a 4x4 block of samples whose columns are one word.

The words read for an interior site are these, and no others.

* For each of the 32 pads, rows ``s+dr`` to ``s+dr+3``, word column ``(c+dc) div 4``, and also word column
  ``(c+dc) div 4 + 1`` when ``(c+dc) mod 4`` is not 0. A pad always takes two read slots, and the second reads nothing
  when the patch is word aligned.
* For each disc pass, every tile of the disc, rows ``s+4t-24`` to ``s+4t-21`` and word column ``(c + x) div 4``.

Scheduling
----------

Slot frame
~~~~~~~~~~

The scheduler runs a fixed frame of eight core cycles, counted at the broadcast register that drives the lanes.
Slot 0 carries the map write, slot 1 the site start and slots 2 to 7 table writes. A lane sees every operation one
cycle later at its pin register. It loads its own slot counter from each site start, so a lane that has been in reset
or in BIST takes the scheduler's phase again at the next site, before it issues any read. A lane issues reads in its
slots 1 to 7 and never lets a read reach a bank in the cycle in which a map write does.

Writes and the band
~~~~~~~~~~~~~~~~~~~

Map rows are counted without end across frames: row ``r`` of frame ``f`` is absolute row ``128f + r``. A short frame
jumps the count to the next multiple of 128. Let ``W`` be the absolute row of the next word to be written, and
``A`` the absolute row of the oldest site row of an evaluated frame that has not finished. The scheduler leaves the
write slot empty while ``W >= A + 40``, since the word would replace a row that site row still reads. The input FIFO
then fills and ``s_map_tready`` falls. With no evaluated site row unfinished, writes are never held. The map can
therefore run at most 12 rows ahead of what the oldest site row needs.

Frames and site starts
~~~~~~~~~~~~~~~~~~~~~~

A frame is evaluated when ``CTRL.run`` is 1 at the moment its first word is written into the band. A frame that starts
while ``CTRL.run`` is 0 is stored but not evaluated. Clearing ``CTRL.run`` lets the frame in progress finish.

Before the first site of an evaluated frame, and after the last site of the previous frame has finished, the scheduler
sends every table entry to the lanes: the 32 geometry entries, the 48 disc entries and the limits. Software can write
the tables only while ``CTRL.run`` is 0, and a table or limits write that arrives during a forward takes effect only
after it, so every site of a frame sees the whole set that stood when its forward began.

Site row ``q`` of frame ``f`` starts once absolute row ``128f + min(4q+27, 127)`` has been written. Its four site groups
``j = 0`` to 3 start in order. One site start goes to all four lanes, and lane ``k`` takes site ``p = k + 4j``. The next
group starts once all four results of the current group have reached the top. The last site rows of a frame never wait
for the next frame.

Results
~~~~~~~

The result buffer has two 512-word banks. At the first site of an evaluated frame it takes a free bank for the frame
and writes each result at its site index. When all 512 results are in, the bank waits to be drained. Banks drain in the
order in which they were filled, at addresses 0 to 511, and ``m_res_tlast`` marks address 511. A bank is free again
once its last word has been accepted on ``m_res_*``.

When an evaluated frame starts and no bank is free, the whole frame's results are dropped, and the net
``res_overflow`` pulses for one cycle for each dropped result.

Throughput
~~~~~~~~~~

``site_cycles`` is the number of core cycles from the cycle in which the site start is held in the top's broadcast
register to the cycle in which the top's result register holds the last beat of that lane's result, counted for
interior sites only. The top keeps the largest value since ``rst_n`` in the read-only register ``SITE_CYCLES``.

Per site, a lane has 448 read slots in 512 cycles. At two headings per pass it needs 64 for the pads and ``4T`` for the
disc passes, and about 18 cycles of pipeline fill and drain. The testbench's workload run (test=workload) reads
these values of ``SITE_CYCLES`` with its own 88-tile disc, and with the disc widened to 90, 92 and 94 tiles
(``+disc_tiles=N``):

=====  ===============
Tiles  ``SITE_CYCLES``
=====  ===============
88     493
90     502
92     511
94     520
=====  ===============

The largest disc for which a site takes at most 512 cycles is 92 tiles, a radius of about 21 samples. At the map rate of
28.75 Msample/s a frame takes 65,536 core cycles. The 200 interior sites take 50 sites a lane, at most 25,600 cycles at
512 a site. Between the last interior site row of one frame and the first of the next, 40 map rows must be written, at
least 10,240 cycles at the full write rate, and the edge site rows and the table forward add a little more. A frame
offered faster than the map rate therefore takes about 51,000 cycles, so the lanes keep pace with the map.

Within a site the plane fit takes a fixed number of cycles for each heading, whatever the data. A disc pass starts
only when the planes of all its headings are complete, so a small disc never meets an old or partial plane. All
lanes therefore take the same number of cycles for every interior site.

The disc walker issues one tile in every read slot. With the 88-tile disc the planes of the next pass are complete
before the current pass ends, so the next pass starts in the first read slot after it, and the disc reads of an
interior site leave no read slot empty from the first to the last.

Clocks, resets and modes
------------------------

``clk`` and ``reg_clk`` come from one source and are edge aligned, ``reg_clk`` at half the rate, so paths between them
are timed as synchronous. The register block runs on ``reg_clk`` and everything else, the lanes included, on ``clk``.
``tck`` is asynchronous to both, and every crossing from or to it uses a two-flop synchronizer or a qualified transfer.
In scan shift the tester drives all three clocks at 25 MHz from one source, so there they form one synchronous group.

The write-one-to-clear bits of ``STATUS`` live in the ``clk`` domain. Each ``STATUS`` write flips a ``reg_clk``
register, and a ``clk`` register that follows it marks the first core cycle after the flip. That core cycle, the first
of the write's register cycle, is the only one in which the write clears a bit, and a set in it wins. A set in the
second core cycle therefore finds no clear, and every set that falls in the write's register cycle stays set.
Back-to-back writes flip the register twice and clear twice. The clear pulse is the net ``status_clear_pulse``, which
the overflow ECO takes as well.

Resets
~~~~~~

Each reset port is active low. Inside the design each reset is asserted and released by a flop on its own clock,
after a two-flop synchronizer, so that its effect on the other synchronous domain is a timed path. ``trst_n`` resets
the TAP directly, because ``tck`` may be stopped, and reaches the core only through the ``mbist_en`` synchronizer.
In ``test_mode`` each synchronizer passes its raw port reset.

=============  =======  ====================================================================  ================
Reset          Clock    Effect of this reset alone                                            Minimum length
=============  =======  ====================================================================  ================
``rst_n``      clk      Map input stage, relay, receiver and FIFO, scheduler, lanes, result   8 clk cycles
                        buffer, BIST controller and ``SITE_CYCLES`` cleared. ``CTRL.run``
                        cleared. ``s_map_tready``, ``m_res_tvalid`` and the AXI4-Lite
                        readies low. Tables, limits and the AXI4-Lite channels are kept.
                        BIST stops and, while ``mbist_en`` stays 1, starts again (Memory
                        BIST).
``reg_rst_n``  reg_clk  Register block cleared: ``CTRL.run``, limits, tables and the          4 reg_clk cycles
                        AXI4-Lite channels, so a transfer not yet answered is lost.
                        AXI4-Lite readies low. The lanes keep their tables until the next
                        evaluated frame's forward, which sends the cleared ones. A forward
                        that the reset meets starts again from its first entry when the
                        reset ends.
``trst_n``     tck      TAP to Test-Logic-Reset, instruction IDCODE, ``mbist_en`` low.        2 tck cycles
=============  =======  ====================================================================  ================

A reset takes effect at the third rising edge of its own clock after the port falls, and ends at the third edge
after the port rises. The map and result streams stop at that edge. When the AXI4-Lite readies fall, and what becomes
of a transfer accepted before they do, is given in the interface description (AXI4-Lite register interface).

The minimum lengths cover the two synchronizer stages, the reset flop and, for ``rst_n``, the two ``reg_clk`` edges
that the register block needs to see the core reset. A frame that is in progress when ``rst_n`` is asserted is lost.

Modes
~~~~~

=====  ==========================================  ==================================
Mode   Clocks                                      Case analysis
=====  ==========================================  ==================================
func   clk 8.696 ns, reg_clk 17.392 ns, tck 50 ns  test_mode 0, scan_en 0, mbist_en 0
shift  clk 40 ns, reg_clk 40 ns, tck 40 ns         test_mode 1, scan_en 1
mbist  clk 8.696 ns, reg_clk 17.392 ns, tck 50 ns  test_mode 0, scan_en 0, mbist_en 1
=====  ==========================================  ==================================

Memory BIST
~~~~~~~~~~~

Setting ``mbist_en`` through the TAP holds the map input stage, relay and receiver, the scheduler and the result
buffer in reset, drops ``s_map_tready``, and holds the lanes' slot and site sequencers in reset. Each SRAM's functional enable stays low for
two cycles on either side of each edge of its ``A_BIST_EN``, as the macro's datasheet requires.

The controller then runs March C- over all 18 SRAMs at once through their BIST ports, with solid data backgrounds::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

that is 5,120 operations at one a cycle. The lanes compare their own read data and keep a sticky fail flag for each
bank. ``MBIST_STATUS`` in the TAP shows done and the 18 fail flags. A run clears the fail flags as it starts, and
they keep its result until the next run starts. After BIST the band holds test patterns and the result banks hold no
frame, so sites start again only from the next frame that begins with ``CTRL.run`` at 1.

``rst_n`` stops BIST. It drops the SRAMs' BIST enables at once and their ``A_BIST_EN`` three cycles later. If
``mbist_en`` is still 1, the hold stays on and ``s_map_tready`` stays low, and March C-
starts again from the beginning once ``rst_n`` has ended and the TAP has seen ``done`` fall (two ``tck`` edges and two
``clk`` cycles), so ``tck`` must run.

Scan
~~~~

Scan uses mux-D flops in two chains per lane and two at the top, ten in all, stitched by location. Synchronizer flops
and the registers on reset and test inputs stay out of the chains, and ``rst_n``, ``test_mode`` and ``scan_en`` enter
each lane without a pin register, so that shifting cannot reset the design or switch a lane to capture.

The flow's own script (``flow/lib/scan_stitch.tcl``) orders each level's scan flops along a serpentine of 60 um
stripes, clock domain by clock domain (``clk``, then ``reg_clk``, then ``tck``), and cuts the list into that level's
chains of equal length: lane chains 0 and 1 of 1,950 and 1,949 flops, top chains 8 and 9 of 1,106 and 1,105 flops.
Chains 0 to 7 pass through the lanes, two a lane. Wherever a chain passes from one domain to the next, a lockup latch
(``sg13g2_dllrq_1``, transparent while the earlier clock is low) holds the shifted bit for half a cycle, so the next
domain's first flop takes it at its rising edge however late its clock arrives. The ``tck`` flops come last: their
tree reaches only the TAP and arrives 2 to 4 ns before ``clk``'s, so a ``tck`` flop ahead of a ``clk`` flop would lose
the bit at every shift. The scan shift check fails on a change of clock without a latch. In shift the three clocks
run at 40 ns as one synchronous group, and every link between them is timed for hold at both corners. The BIST hold
joins the map path's resets ahead of the ``test_mode`` bypass, since a shifted 1 in the TAP's BIST enable would
otherwise reset the input stage and the relay mid-shift. The
stitching writes each chain's order to ``scan_chains.txt`` beside the level's results, for the scan shift simulation.
The ``tck`` flop that drives ``tdo`` on the falling edge sits in chain 9 among rising-edge flops, so that chain shifts
in one cycle less than its flop count.

RTL freeze
----------

The RTL was frozen at commit ``c806e56`` for release 1.0. From there an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit. The first full pass named two open items, and both were
answered without a functional change:

* The map receiver's path to the scheduler crossed the top's die and missed setup by about 2 ns. Release 1.0 moved
  the map pins beside the scheduler instead (see the floorplan changes below).
* The lane SRAMs' pins broke their slew and load limits (sign-off's electrical check on the first routed lane):
  synthesis had merged the four banks' equal address and write registers into one, whose net spans all four banks,
  and the capture registers stood east of the SRAM column, since the channel fences counted their scan inputs. The
  bank drive registers now carry a ``keep`` attribute in ``hde_bank_read``, the first RTL change after the freeze,
  which changes no function, and the fences ignore scan inputs.

Release 1.1 reopened the top's RTL for a review of release 1.0 against the requirements, which found three faults
in it. The map pins stood on the south edge, 3 mm from the map builder that the requirements place beside the west
edge. Scan shift timed ``tck`` at 50 ns, not at the tester's 25 MHz. A set of a write-one-to-clear bit in the first
core cycle of a clearing write's register cycle was cleared again in the second. The top's map path is now an input
stage at the west pins, a relay of four register stages and the receiver beside the scheduler
(``hde_map_input``, ``hde_map_relay``, ``hde_map_rx``), and the register block clears those bits for one core
cycle. In the lanes, ``hde_bank_read`` and ``hde_lane_bist`` hold each SRAM's ``A_BIST_EN`` for three cycles after
its BIST enables fall when ``rst_n`` stops a run, which is the lanes' only RTL change in release 1.1.

Parameters
----------

``HEADINGS_PER_PASS`` in ``hde_pkg`` sets the number of plane evaluators in each lane, 2 or 3. With ``P`` evaluators
the disc is walked ``ceil(8 / P)`` times, and pass ``n`` covers headings ``nP`` to ``min(nP + P, 8) - 1``.

Sizes
-----

The cell counts below come from the first synthesis of the full design (Yosys, flat, mapped to the kit's typical
library, without the buffers that ABC adds), as the size rule asks. Two headings per pass came nearer the planned
17,000 cells a lane, so ``HEADINGS_PER_PASS`` is 2.

=========================  =======  ===============  ===========================
Level                      Planned  First synthesis  Flow synthesis (no buffers)
=========================  =======  ===============  ===========================
Lane, 2 headings per pass  17,000   21,024           25,610
Lane, 3 headings per pass           25,703
Top's own logic            12,000   7,870            9,079
=========================  =======  ===============  ===========================

The flow maps for delay against the slow corner, so it gives more cells than the first count. The lane is about a
quarter above plan, mostly in the two plane evaluators (about 4,200 cells each) and the plane fit (about 4,000). The
top is about a third below plan, because the lanes compare their own BIST read data and the register block is small.
Nothing was added to reach a size.

Floorplan
---------

The lane
~~~~~~~~

The lane is a 1.5:1 landscape rectangle. Its core follows from the area after placement::

    core area = (SRAM area + 1.175 x placed cells) / 0.52
              = (600,400 + 1.175 x 466,200) / 0.52 um2

where 1.175 allows for the clock tree, repair and hold cells, which add 15 to 20%. That gives a core of about 1,818 by
1,213 um and a die of 1,854.72 by 1,236.06 um, larger than the first estimate of 1,725 by 1,150 um because the lane is
larger than planned. Utilization is counted on the routed lane and must lie within one point of 52%. The outline is
derived again at RTL freeze from the first routed lane: that lane reads 52.46% (macros 600,410 um2 and cells 556,959
um2 without fill, decap and spares, over a core of 2,206,216 um2, first full pass), so the outline above stands.

Each SRAM's own cells, those on a net that reaches that bank's signal pins and no other bank's, are fenced into its
pin channel during legalization, and the channels are closed to all other cells during global placement. An SRAM's
obstructions cover Metal1 to Metal4, so a net between two channels would have to run round the column's east end:
without the fences, 119 such nets overflowed global routing.

The four SRAMs stand in one column on the west edge, each R0 with its pins facing down into its own pin channel of
about 80 um, where the capture and address registers sit. The datapath fills the east part, and the pins lie on the
south edge within 420 um of the south-east corner. Signals route on Metal2 to Metal5. The grid has Metal1 rails,
Metal5 straps across the SRAMs' Metal4 supply pins, and TopMetal1 straps, which are the lane's supply pins.

The top
~~~~~~~

The top is a 1.6:1 rectangle of 4,283 by 2,672 um. The lanes form a 2x2 array in the west part, with a vertical
channel of 38.4 um and a horizontal one of 37.8 um. The north lanes are R0 and the south lanes MX, so that the pin
edge of every lane faces the horizontal channel, and each broadcast pin of a north lane stands straight across the
channel from the same pin of the lane below it. A south strip of about 140 um runs under the lanes.

The east column, about 515 um wide, holds the keep-out and the top's own logic. The keep-out is a strip 280 um wide
along the east edge from the north-east corner, a twentieth of the die, with a hard placement blockage and routing
blockages on Metal1 to Metal5. Its rows end at its west side. Global placement ends with no cell in it: the cells
that the placer's spreading leaves over its edges are moved just outside before the repair that follows, and a check
on the placed top fails on any cell of the global placement inside it. The strip shape keeps every 800 um density
window at most 35% keep-out, because the kit's density rules need 25% of each of Metal1 to Metal5 in every window.
The result banks lie below the strip in the south-east corner, next to the result pins.

The map pins lie on the west edge within the south strip's height, on Metal3, next to the map builder. The map input
stage stands at the pins and its words travel east along the strip and north in the east column to the receiver's
FIFO, which stands beside the scheduler west of the keep-out's south end. The path's length follows from where the
FIFO is placed. In release 1.1's placed top (``9510502``, 8 threads) it runs about 4,600 um: from the pins at (0, 88)
um through the input stage's registers at (102, 72) um to the FIFO's at (3,962, 691) um. With at most about 1,250 um
between register stages, since a 1,250 um hop of buffered wire takes well under half a core period at the slow
corner, the path needs four relay stages. Their registers stand at (256, 77), (1,503, 77), (2,753, 80) and (3,785,
285) um, and their regions' centres are 159, 1,248, 1,247, 1,224 and 436 um apart from the input stage's to a point
beside the keep-out's south end. Relay stage 0 stands right beside the input stage,
because the residue encoders take most of a core period and leave little for wire. For the same reason its 16
check-bit registers (bits ``16*i+15`` to ``16*i+12`` of its word) are clocked 0.6 ns after the mean arrival at the
input stage's sample registers, at the slow corner, by delay cells on the leaf nets of the relay's tree
(``flow/hde_top/balance_clocks.tcl``); the stage's other registers keep the relay tree's arrival. Those check bits
have about 5 ns of setup slack into relay stage 1, of which the later clock takes about 0.7 ns, and the repair after the tree
mends the hold paths that it shortens. The input stage's registers are on port paths, so they must sit within 0.5 ns
of the mean clock arrival at clk's registers: the relay's tree is balanced on placement estimates, and the repair
stage on the routed top puts delay cells in front of the tree's root until the earliest of them is within 0.2 ns of
that mean (``flow/hde_top/eco_relay_clock.tcl``), which delays the whole relay tree and keeps its own skews. Relay stage 3 stands in the west
half of the gap between the south-east lane and the result banks, against the lane and north of the strip, so that
the result buffer's logic at the column's foot keeps its place and the gap's east half stays free at the mouth of the
banks' channel. Each stage has a placement region of its own, computed from the lanes, the strip, the
banks and the keep-out (``flow/hde_top/relay_regions.tcl``). The placer of this OpenROAD diverges on a group whose
region is smaller than half the core, so the stages' cells are held in their regions through global placement and
fenced into them only for the repair and legalization after it. The regions are released before the clock tree, so
that hold cells and later repair cells on the stages' nets find free sites beside them. Soft placement blockages
over the rest of the gap, above relay stage 3 and east of it up to the banks' top, keep other cells out of it: the
gap carries the receiver's words north and the result buffer's nets between the strip and the banks' channel. With
the receiver spreading into the gap, global routing overflowed there; with relay stage 3 across the gap's whole
width, those result-buffer nets crossed the lower bank's pin edge instead, where detailed routing converged slowly
against the bank's supply straps.

Floorplan changes after the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass (runs/first_pass.rst) placed the lane's pins on its east edge near the south-east corner and
the map pins on the top's west edge, as the first floorplan planned. Two results moved them:

* The pins of both west lanes met in the 38.4 um vertical channel, and the top's global routing overflowed there by
  2,828 (Metal2 1,650, Metal4 719, Metal3 427). The lane's pins now lie on its south edge, so that every lane's
  pins face the horizontal channel and leave it upright on Metal2.
* The map receiver sat at the west end of the south strip and its FIFO read reached the scheduler's broadcast
  registers across the die. Setup missed by 2.07 ns after the clock tree, on a path that also held 3 ns of hold
  buffers, since the receiver's and the scheduler's registers were clocked 1.44 ns apart at the fast corner. Release
  1.0 moved the map pins to the south edge below the east column, away from the map builder. Release 1.1 puts them
  back on the west edge and splits the receiver instead: the FIFO and the counters stay beside the scheduler, and an
  input stage at the pins reaches them through four relay stages (the top, above).
* The broadcast bus alone fills most of the horizontal channel: a trial global routing of the placed top found 110
  nets across the channel's middle and 133 at its east end, on about 111 tracks after the kit-wide reserve. The
  top keeps a smaller reserve on Metal3 to TopMetal1 (``flow/hde_top/fastroute.tcl``), and the west lanes' results
  and BIST flags return through the vertical channel's south half and the south strip, as the first floorplan
  planned: each gets a buffer fixed in the south strip below the vertical channel before global placement
  (``flow/hde_top/lane_returns.tcl``). Release 1.1 adds a second buffer at the head of the vertical channel's south
  half, so that the repair's buffers on these nets stand in the channel and not over lane 2.
* One clock tree for the lanes' clock pins, the top's registers and the spare flops, which stand every 180 um over
  the whole die, put the top's registers 3.9 to 5.9 ns after the port and needed 1,594 hold buffers. The lanes'
  clock pins, the registers with the result banks, the spare flops and, since release 1.1, the map input stage with
  the relay now have roots of their own at the clock port (``flow/hde_top/clock_roots.tcl``), and the clock port
  stands on the south edge at x = 3,024 um, below the east column's registers. After the tree,
  ``flow/hde_top/balance_clocks.tcl`` evens the lanes' pins among themselves, the result banks' clock pins against
  the registers and the first branches of the registers' tree, and then brings the registers, the relay's tree and
  ``reg_clk`` to the mean arrival at the lanes' registers with delay chains at their roots. The spare flops lie on
  no timing path and are not balanced. On the registers' tree the relay stretched that tree along the whole strip,
  its trunk ran through the horizontal channel, and global routing overflowed by 407.

Signals route up to TopMetal1. The grid has TopMetal2 and TopMetal1 straps, drops onto the lanes' TopMetal1 pins and
onto Metal1 rails in the top's own regions, and Metal5 straps over the result banks. Five TopMetal2 taps feed each
rail, two on the north edge, two on the south and one on the west. The TopMetal2 straps run east to west, so each
rail also has two full-height TopMetal2 spines, each four 30 um bars 5 um apart, that join all of its straps: VDD at
the west edge and just east of the middle, VSS just west of the middle and at the east edge. The other rail's straps are cut
5 um clear of each spine. The north and south taps are the spines' ends; VDD's west tap lies on its west spine, and
VSS's west tap reaches its middle strap through a gap in that spine (``flow/hde_top/taps.tcl``).

The lane's own GDS meets TopMetal2's density as well: its TopMetal2 fill lies under the top's straps at all four lanes,
0.5 um inside their edges, so that the straps cover it wholly at the top (``scripts/fill_gds.py``, ``under=``). The
straps' offset must put them over the same rows of the lanes at R0 and of the mirrored lanes. Of the offsets that do,
4.82 um (sixth pass) also puts a strap of each rail wholly inside the channel between the lane rows, where the
TopMetal1 straps end 3.15 um clear of the lanes. The fifth pass's 14.82 um left VSS without a via there, and its
channel rows drew VSS along their Metal1 rails (2.07% of drop). A check at the floorplan fails on any TopMetal1 piece
without a TopMetal2 via of its own rail, except under the other rail's spines (``flow/hde_top/check_feeds.tcl``).
The lane's fill on the routing layers stays inside its abstract's obstructions, where the top does not route.

Margins
~~~~~~~

The static drop limit of 2% at 1.25 times the workload power is 1.6% at the workload power itself, because static
drop is linear in current. It is shared as 0.6% inside a lane and 1.0% at the top. Each lane port has a register at
its pin, so 60% of the core period is left outside the lane for the top's wiring, and 40% for the unregistered reset
and test controls.
