ECO bench: a drop and a clear in one core cycle
===============================================

The ninth pass left one item of the ECO open: its bench met drops and clears only as they fell in the backpressure
run, and never knew when a clear and a drop shared a core cycle. The order (a drop wins) was proved by the ``rtl``
check against a planted fault, but the bench itself passed with that fault in place. This run gives the bench a test
that fails when the clear wins, and signs off the ECO again with it, on the ninth pass's databases.

Cause
-----

The bench sees neither the drops nor the time a result takes to reach the result buffer, and it may not reach inside
the design. It does see the two edges that bound a clear and a read, and the interface specification now states
them (``doc/interface.rst``, AXI4-Lite register interface): a write of 1 to a write-one-to-clear bit of ``STATUS``
clears it in the register cycle that begins at the ``reg_clk`` edge at which ``s_axil_bvalid`` rises, and a read
returns the register as it stood just before the edge at which ``s_axil_rvalid`` rises.

A read whose response comes one register cycle after the clear's response therefore returns the bit as it stood in
the clear's second core cycle. There the bit can only be set by a drop in the clear's first core cycle, which wins
over the clear in that cycle. If the clear won instead, every such read would return 0, whatever the drops do. A read
two register cycles after the clear's response returns the bit after the clear, set only by a drop in the clear's
second core cycle or in the core cycle after it.

Change
------

``eco/overflow_bench.patch`` (``2a06d08``): during the dropped frame of the backpressure run, 800 clears, each
followed by a read whose response comes one register cycle (even pairs) or two (odd pairs) after the clear's. The
gaps between pairs take 13 lengths, so that the clears meet the drops at every offset. The bench checks each pair's
spacing from the two response times, and fails when no read in a clear's second core cycle finds the bit set, or
when any of the four outcomes is never seen. The ECO's sign-off configuration plants the clear-wins fault a second
time, with ``fails = "bench"`` beside the ``rtl`` one.

A probe outside the bench (a monitor module in a scratch copy, not committed) printed the drop and clear cycles of
the dropped frame on the RTL. Drops come in runs of four, two core cycles apart, and fall on either parity of the
``reg_clk`` edges as the frame goes on, so that both the clear's first and second core cycles meet drops. With the
clear-wins fault patched into the same scratch copy, the reads in the clear's second core cycle found the bit set 0
times of 400, and the bench failed::

    [817.6 us] frame 2: 800 clears; read in their second core cycle, 0 set and 400 clear
    ERROR at 817602.268 ns: frame 2: no read in a clear's second core cycle found res_overflow set by a drop in its first

Results
-------

``signoff run signoff/hde_top_eco.toml -j 8`` on a clean clone of ``2a06d08``, with a build folder copied from the
ninth pass's (the ECO's database, GDS and netlists as that run built them). The backpressure run on the RTL, and on
the synthesized and final netlists from each of the four starts that ``gatesim`` uses, printed the same counts::

    [817.6 us] frame 2: 800 clears; read in their second core cycle, 11 set and 389 clear
    [817.6 us] frame 2: read two core cycles after them, 13 set and 387 clear

The sign-off gave SIGNOFF PASS with 32 checks passed (lock and rebuilt not applicable), and the same figures as the
ninth pass: setup +0.012347 ns, hold +0.084015 ns, 238.48 mW. The ``faults`` check (235 s) caught all three planted
faults::

    overflow_clear_wins        caught by rtl:registers: 1 of 2228 registers' next states differ from the RTL:
                               u_regs.status_reserved_rdata_q
    overflow_clear_wins_bench  caught by bench:run/test=backpressure: BENCH FAIL: 1 errors, first: frame 2: no read
                               in a clear's second core cycle found res_overflow set by a drop in its first
    overflow_not_sticky        caught by bench:run/test=backpressure: BENCH FAIL: 7 errors, first: res_overflow
                               after frame 2: register 00000004 reads 00000000, expected 00000004 under mask 00000004

In the clear-wins copy, the backpressure run printed 0 set and 400 clear for the reads in the clear's second core
cycle, and 11 set and 389 clear for the reads two core cycles after it.

``signoff run signoff/hde_top_eco.toml --release -j 8`` on the same clone and databases, in a folder of its own,
also gave SIGNOFF PASS with 32 checks and the same figures.

CI on a clean clone of ``2a06d08`` passed 24 of 24 steps in about 17 minutes with an empty HOME, with the same counts
in its ECO bench step.

Not covered
-----------

* The bench does not see a drop in the clear's first core cycle being cleared in the second: a read can only sample
  at ``reg_clk`` edges, and drops come two core cycles apart, so a read after such a clear also meets the next drop.
* The counts rest on the drops of this run falling on both parities. A design whose drops all fell in the clear's
  second core cycle would leave the reads in its second core cycle clear, and this bench would then fail although the
  order held; the ``rtl`` proof stands beside it for that reason.
* The base bench's race of the framing error and its clear still only reports a set in the clear's first core cycle,
  since the base design is frozen with that bench.
