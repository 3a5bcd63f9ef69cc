Interface
=========

This page gives what you see at the ports and registers of ``hde_top`` and at the ports of the lane partition
``hde_lane``. The behaviour behind them is in the specification.

Top-level ports
---------------

==========================  ===  =======  =====================================================================
Port                        Dir  Clock    Use
==========================  ===  =======  =====================================================================
``clk``                     in   clock    core clock, 8.696 ns
``rst_n``                   in   async    core reset, active low
``reg_clk``                 in   clock    register clock, 17.392 ns, edge aligned with ``clk``
``reg_rst_n``               in   async    register reset, active low
``s_map_tdata[63:0]``       in   clk      four 12-bit samples in the low bits of 16-bit fields
``s_map_tvalid``            in   clk      AXI4-Stream valid
``s_map_tready``            out  clk      AXI4-Stream ready
``s_map_tlast``             in   clk      last beat of a row
``s_map_tuser``             in   clk      first beat of a frame
``m_res_tdata[31:0]``       out  clk      result word
``m_res_tvalid``            out  clk      AXI4-Stream valid
``m_res_tready``            in   clk      AXI4-Stream ready
``m_res_tlast``             out  clk      last result of a frame (site 511)
``s_axil_awaddr[11:0]`` in       reg_clk  AXI4-Lite write address
``s_axil_awvalid``          in   reg_clk
``s_axil_awready``          out  reg_clk
``s_axil_wdata[31:0]`` in        reg_clk  write data, ``s_axil_wstrb`` is ignored
``s_axil_wstrb[3:0]``       in   reg_clk
``s_axil_wvalid``           in   reg_clk
``s_axil_wready``           out  reg_clk
``s_axil_bresp[1:0]``       out  reg_clk  OKAY (0) or SLVERR (2)
``s_axil_bvalid``           out  reg_clk
``s_axil_bready``           in   reg_clk
``s_axil_araddr[11:0]`` in       reg_clk
``s_axil_arvalid``          in   reg_clk
``s_axil_arready``          out  reg_clk
``s_axil_rdata[31:0]`` out       reg_clk
``s_axil_rresp[1:0]``       out  reg_clk
``s_axil_rvalid``           out  reg_clk
``s_axil_rready``           in   reg_clk
``tck``                     in   clock    TAP clock, 50 ns, asynchronous
``trst_n``                  in   async    TAP reset, active low
``tms``                     in   tck      sampled on the rising edge
``tdi``                     in   tck      sampled on the rising edge
``tdo``                     out  tck      changes on the falling edge, 0 when not shifting
``test_mode``               in   static   1 in scan test: reset bypass and clock gates open
``scan_en``                 in   static   1 while shifting
``scan_in[9:0]``            in   clk      chains 0 to 7 in the lanes (lane ``k``: 2k, 2k+1), 8 and 9 at the top
``scan_out[9:0]``           out  clk      as ``scan_in``, valid only while ``scan_en`` is 1
==========================  ===  =======  =====================================================================

AXI4-Stream map input
~~~~~~~~~~~~~~~~~~~~~

A beat is accepted in a cycle in which ``s_map_tvalid`` and ``s_map_tready`` are both high. ``s_map_tready`` comes
straight from a register of the input stage at the pins. It is low while ``rst_n`` is asserted or ``mbist_en`` is high.
With ``mbist_en`` low it rises at the fifth ``clk`` edge after ``rst_n`` rises (bench, test=resets). From then on it is
high exactly when the input stage is empty, so it is low in the cycle after each accepted beat and the block takes at
most one beat every second cycle, twice the write slot's rate of one word in eight cycles. The relay and the input FIFO
fill when the scheduler holds the write slot to protect the band, so you can offer the map as fast as you like.

An accepted beat reaches the receiver five ``clk`` edges after the edge that accepted it, if the relay ahead of it is
empty and the FIFO has room: the input stage holds it from the accepting edge and each of the four relay stages for
one cycle after it. The receiver then stores it or, for a beat that is a framing error, sets ``STATUS.framing_error``
at that fifth edge. While the FIFO is full, beats wait in the relay. With the write slot held from an empty FIFO, the
block takes 13 beats (one in the input stage, four in the relay and eight in the FIFO) and then holds
``s_map_tready`` low until the scheduler takes a word. Beats held in the input stage, the relay or the FIFO when
``rst_n`` is asserted or ``mbist_en`` rises are lost.

AXI4-Stream result output
~~~~~~~~~~~~~~~~~~~~~~~~~

``m_res_tdata`` holds the result word of the specification. Words leave in site order 0 to 511 for each frame whose
results were kept, with ``m_res_tlast`` on site 511. ``m_res_tvalid`` stays high until the word is accepted, and
``m_res_tdata`` and ``m_res_tlast`` do not change while it waits. ``m_res_tvalid`` is low while ``rst_n`` is asserted
and while ``mbist_en`` is high.

AXI4-Lite register interface
----------------------------

The slave takes one write and one read at a time. Write address and write data may arrive in either order or together.
``reg_rst_n`` is the AXI4-Lite interface's reset, and the master must be reset with it. When the register reset takes
effect, it clears the slave's channels, so a transfer that has not been answered is lost, and ``s_axil_bvalid`` and
``s_axil_rvalid`` stay low until the next transfer. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` fall
at the third ``reg_clk`` edge after ``reg_rst_n`` falls, and at most five ``clk`` cycles after ``rst_n`` falls. They
rise up to three cycles of their own clock after the reset ends. The core reset alone leaves the channels, so a
transfer accepted before the readies fall completes, and its response waits for ``s_axil_bready`` or
``s_axil_rready``. A write that takes effect during the core reset leaves ``CTRL.run`` at 0. Every write writes the
whole register. Writes to read-only bits are ignored.

A write takes effect at the ``reg_clk`` edge at which ``s_axil_bvalid`` rises. A write of 1 to a write-one-to-clear
bit of ``STATUS`` clears it in exactly one core cycle, the first of the register cycle that begins at that edge, and
each such write clears once, back-to-back writes included. A read returns the register as it stood just before the
edge at which ``s_axil_rvalid`` rises.

A write returns SLVERR, and changes nothing, when its address is not in the map below, or when it writes a table or
the limits while ``CTRL.run`` is 1. A read of an address not in the map returns SLVERR and zero data.

Register map
~~~~~~~~~~~~

==========  ==================  ======  ==============================================================
Address     Name                Access  Fields
==========  ==================  ======  ==============================================================
0x000       ``CTRL``            RW      [0] ``run``
0x004       ``STATUS``          mixed   [0] ``busy`` RO, [1] ``framing_error`` W1C, [2] reserved RO 0
                                        (``res_overflow`` W1C after the ECO), [3] ``mbist_active`` RO
0x008       ``SITE_CYCLES`` RO          [9:0] largest ``site_cycles`` since ``rst_n``
0x00C       ``LIMITS``          RW      [7:0] tilt limit, [15:8] clearance limit
0x010       ``ID``              RO      0x4844_0100
0x100 + 4i  ``GEOMETRY[i]`` RW          i = 0 to 31: [5:0] ``dr``, [13:8] ``dc``, both signed
0x200 + 4i  ``DISC[i]``         RW      i = 0 to 47: [4:0] ``w`` for row offset ``i - 24``
==========  ==================  ======  ==============================================================

An address whose two low bits are not 0 is not in the map. All other bits read 0. Every register resets to 0 except
``ID``. A geometry offset written outside -24 to +24 is stored as the nearer of -24 and +24, and a half-width above 24
as 24, so a read returns the value that the lanes use.

``busy`` is 1 from the first word of an evaluated frame until its last site has finished. ``framing_error`` is set by
any framing error of the specification. ``rst_n`` clears it, and ``reg_rst_n`` and BIST leave it. ``mbist_active``
follows ``mbist_en`` after its synchronizer. ``CTRL``, the limits and the tables are in the ``reg_clk`` domain, and
``busy``, ``framing_error`` and ``SITE_CYCLES`` in the ``clk`` domain.

The metal-only ECO turns bit 2 into ``res_overflow``, sticky and write-one-to-clear, in the ``clk`` domain. Each
result that the result buffer drops sets it, since a frame ended while no bank was free. A write of 1 to bit 2 clears
it, a write of 0 leaves it, and the register reset (``reg_rst_n``) clears it; ``rst_n`` alone leaves it. A read takes
it through the bit's own ``reg_clk`` read-data register, never straight from the ``clk`` flop.

Requests that meet
~~~~~~~~~~~~~~~~~~

==========================================================  ===============================================================
Case                                                        Outcome
==========================================================  ===============================================================
A table or limits write while ``CTRL.run`` is 1             SLVERR, nothing written. Clear ``run`` to change tables.
A table write while ``run`` is 0 and ``busy`` is 1          Accepted. The lanes get the tables as they stand when a frame's
                                                            forward begins, between its sites and those of the frame
                                                            before. Wait for ``busy`` to fall to know which frame is first.
A table or limits write during a frame's forward            Waits until the forward has ended and then completes as usual.
                                                            Writes behind it wait too, since the slave takes one write at
                                                            a time.
``reg_rst_n`` during a frame's forward                      The forward stops and starts again from its first entry when
                                                            the reset ends, so the frame gets the whole cleared set.
A ``framing_error`` set in the register cycle of a write    The bit stays set. A set in the first core cycle wins over the
of 1 to it                                                  clear there, and a set in the second core cycle finds no
                                                            clear. A set before that register cycle is cleared.
A result dropped in the register cycle of a write of 1 to   As for ``framing_error``: the bit stays set, since a drop wins
``res_overflow`` (after the ECO)                            over the clear in the first core cycle and the second core
                                                            cycle has no clear.
A ``STATUS`` read while results are dropped                 Returns the current bits. Bit 2 reads 0 in the frozen base,
                                                            and ``res_overflow`` as it stood at the read after the ECO.
``SITE_CYCLES`` read while a site finishes                  Returns the value before or after that site. Either is
                                                            a value that the register held.
A write and a read in the same cycle                        Independent: the read returns the value before the write
                                                            unless the write's response came first.
A map write and a lane read to one bank in one cycle        Never happens: reads use slots 1 to 7, writes slot 0.
``m_res_tready`` low for longer than a frame                The next frame is dropped when no bank is free.
``CTRL.run`` written after a frame's first beat is          The frame may or may not be evaluated, since it is evaluated
accepted and before the 13th beat after it is accepted      when ``run`` is 1 as its first word is written into the band,
                                                            which happens in that window. Write ``run`` before you offer
                                                            the first beat.
``CTRL.run`` set later in a frame                           Evaluation starts with the next frame.
``CTRL.run`` cleared later in a frame                       That frame finishes. The next is not evaluated.
==========================================================  ===============================================================

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no boundary register, so SAMPLE/PRELOAD and
EXTEST select BYPASS. The instruction register captures ``0001``. ``trst_n`` and the Test-Logic-Reset state select
IDCODE and clear the ``MBIST_CTRL`` register.

=================  ====  ======  =======================================================================
Instruction        Code  Length  Data register
=================  ====  ======  =======================================================================
IDCODE             0001  32      0x1004_D001: version 1, part 0x004D, manufacturer 0 (set at chip level)
MBIST_CTRL         1000  1       [0] ``mbist_en``, applied at Update-DR, captured as held
MBIST_STATUS 1001        20      [0] done, [1] running, [19:2] fail flags
BYPASS             1111  1       others also select BYPASS
=================  ====  ======  =======================================================================

The fail flags are bits 2 to 17 for the lane banks (lane ``k``, bank ``b``: bit ``2 + 4k + b``) and bits 18 and 19 for
result banks 0 and 1. ``done`` rises once March C- has finished after ``mbist_en`` was set, and ``running`` is high
while it runs. Writing 1 while ``mbist_en`` is 1 changes nothing. ``done`` and ``running`` are captured through
synchronizers, and the fail flags are captured only while ``done`` is high, since they are stable then. While ``done``
is 0 they read 0. The flags keep a run's result until the next run starts, through ``rst_n`` too, so a capture that
shows ``done`` at 1 shows the flags of the run that set it. Clearing ``mbist_en`` returns the design to functional mode
and clears ``done``.

Lane partition ports
--------------------

Every lane input and output has a register next to its pin, except ``rst_n``, ``test_mode`` and ``scan_en``.

===================  ===  ==========================================================================
Port                 Dir  Use
===================  ===  ==========================================================================
``clk``              in   core clock
``rst_n``            in   synchronized core reset from the top, active low
``bc_valid``         in   broadcast operation valid
``bc_op[1:0]``       in   1 map write (BIST command while ``mbist_en``), 2 site start, 3 table write
``bc_addr[10:0]``    in   operation address
``bc_data[63:0]``    in   operation data
``lane_id[1:0]``     in   the lane's number, tied at the top
``res_valid``        out  high for the four beats of a result
``res_data[7:0]``    out  result word, bits 7:0 in the first beat and 31:24 in the fourth
``mbist_en``         in   synchronized BIST enable from the top
``mbist_fail[3:0]``  out  sticky fail flag of each bank
``test_mode``        in   scan test
``scan_en``          in   scan shift
``scan_in[1:0]``     in   scan chains
``scan_out[1:0]``    out  scan chains
===================  ===  ==========================================================================

Broadcast operations
~~~~~~~~~~~~~~~~~~~~

===================  ============  =====================================  =====================================
Operation            ``bc_op``     ``bc_addr``                            ``bc_data``
===================  ============  =====================================  =====================================
Map write (slot 0)   1             [10:9] bank, [8:0] word address        stored word with checks
Site start (slot 1)  2             [6:2] site row ``q``, [1:0] group      unused, 0
                                   ``j``
Table write          3             [6:0] entry: 0 to 31 geometry,         geometry [5:0] ``dr``, [13:8] ``dc``;
(slots 2 to 7)                     32 to 79 disc (``i + 32``), 80 limits  disc [4:0]; limits [7:0] tilt,
                                                                          [15:8] clearance
BIST command         1, with       [8:0] word address                     [0] write, [1] read, [2] data bit,
                     ``mbist_en``                                         [3] clear fail flags
===================  ============  =====================================  =====================================

A BIST command writes or reads the same address in all four banks, with every data bit equal to ``[2]``, and a read
expects every bit equal to ``[2]``. A mismatch sets that bank's fail flag, which stays set until a command with
``[3]`` set. The lane drives its SRAMs' ``A_BIST_EN`` from ``mbist_en`` and keeps both enables low for two cycles
around each of its edges. While ``mbist_en`` is high its slot and site sequencers are held in reset.

A result leaves in four consecutive cycles of ``res_valid``. A lane sends one result for each site start, edge sites
included.
