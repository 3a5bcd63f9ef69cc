Release 1.1 rebuild: the lane's repair stage, and the mended top's repair and fix stages
========================================================================================

This record gives the first clean rebuild of the mended RTL towards release 1.1. It is not a release run: the lane
missed setup at sign-off, its repair and fix stages were changed (``3a1efc2``, ``9ab7f9d``) and the lane was built
again from its detailed routes, and the mended top's fix stage, on the exploratory top of ``release11_mended.rst``,
did not converge. Nothing here is signed off.

The builds
----------

* Build A: a clean clone of ``eee915c`` beside an empty build folder, ``make signoff NUM_CORES=8 SIGNOFF_RECORD=1
  SIGNOFF_RELEASE=1`` on 8 pinned cores. It ran the lane from synthesis to its final database and views, and was
  stopped in the top's global placement once the lane's figures were known.
* Build B: a clean clone of ``3a1efc2`` with build A's lane results up to detailed routing (synthesis, floorplan,
  placement, tree and routes, whose inputs ``3a1efc2`` does not change), from the lane's repair stage on; its fix
  stage at ``9ab7f9d``, run by the flow's own target with the Makefile's arguments.
* The exploratory top of ``release11_mended.rst`` (``6e9e43f``'s top on a lane of the RTL before ``6e9e43f``),
  carried on from its detailed routes: the repair stage at 6 threads, then the fix stage, which was stopped.

Lane, build A (``eee915c``)
---------------------------

Global routing: no overflow, 2,511,626 um of wire; ``func`` at the slow corner -0.109 ns setup (``make
report-timing CHECK_STAGE=5_1_grt``), flow mode -0.635 ns. The repair stage's two passes, as the flow reads them
without sign-off's capacitance scaling::

    ECO pass 1, before repair:  setup -0.161  hold -0.115
    ECO pass 2, before repair:  setup -0.485  hold -0.091   (after pass 1's routing of every net)
    pass 2 repair_timing:       WNS +0.302 at u_bank_read.check_fail (margin 0.3)
    ECO antenna round 1: 22 gate pins, 22 diodes, every net routed again
    ECO, after repair:          setup +0.040  hold +0.064

The fix stage, whose extraction takes the slow corner's capacitance times 1.12 and the fast one's times 0.88, as
sign-off does, read the same database at -0.351 ns, and ended clean of antennas and loads at -0.254 ns (its floor is
its input's worst slack)::

    round  antenna    load       setup              hold               seconds
    1      6 -> 2     1 -> 0     -0.351 -> -0.352   0.035 -> 0.038     792
    2      2 -> 1     0 -> 0     -0.352 -> -0.254   0.038 -> 0.038     754
    3      1 -> 0     0 -> 0     -0.254 -> -0.254   0.038 -> 0.038     744

The worst path is the residue check behind the bank capture registers, as in earlier passes, here behind a capture
register of one drive::

    u_bank_read.g_bank[0].capture_q[38]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.225 pF   1.416 ns slew   1.296 ns
    ... the residue check's logic ...
    u_bank_read.check_fail$_DFF_PN0_/D                                    -0.351 slack (VIOLATED)

and the reset input's recovery path ran through two placement buffers of one drive at 0.82 and 1.81 ns of slew.

``signoff run signoff/hde_lane.toml --only slack,electrical -j 1`` on the final database gave the fix stage's
figures: setup -0.25434 ns (``capture_q[6]`` to ``check_fail``, 1 of 8,566 endpoints, ``func`` and ``mbist``),
recovery -0.18296 ns (``rst_n`` to ``g_bank[0].enable_q``, 8 of 3,916 endpoints), hold +0.037917 ns; ``electrical``
passed. So the fix stage reads the lane as sign-off does, and the repair stage, judged on unscaled wires, had
stopped 0.39 ns short of where its margin was meant to put it.

The mends
---------

* ``3a1efc2``: the repair stage's extraction can scale the corners' capacitance as the fix stage does
  (``ECO_SLOW_CAP``, ``ECO_FAST_CAP``, default 1), and the lane runs it at 1.12 and 0.88; the lane also strengthens
  every driver over 0.4 ns of slew on its worst setup paths (``ECO_PATH_SLEW``), as the top does. The top's repair
  stage is unchanged.
* ``9ab7f9d``: the lane's fix stage holds setup at 0 (``ECO_FIX_SETUP_FLOOR=0``), as the top's does, so that it
  strengthens and sizes up the paths under 0; it routes only the nets that it changes.

Lane, build B (``3a1efc2``, fix stage ``9ab7f9d``)
-------------------------------------------------

On the same detailed routes, the repair stage now reads the slow corner as sign-off does::

    ECO pass 1, before repair:  setup -0.490  hold -0.065
    ECO: 13 nets over 0.4 ns of slew on 28 setup paths under 0.3 ns
    pass 1 repair_timing:       WNS +0.303
    ECO pass 2, before repair:  setup -0.219  hold -0.044
    ECO: 6 nets over 0.4 ns of slew on 9 setup paths under 0.3 ns
    pass 2 repair_timing:       WNS +0.301
    ECO antenna round 1: 13 gate pins, 13 diodes, every net routed again
    ECO, after repair:          setup -0.057  hold +0.038

The reset input's recovery path is met (+1.125 ns, through two sg13g2_buf_8 at its pin); the worst path is the
residue check once more, behind ``g_bank[3].capture_q[16]`` (now sg13g2_sdfrbpq_2, 0.230 pF, 0.742 ns). Routing
every net again after the repair cost this path 0.36 ns, more than the stage's 0.3 ns margin.

The fix stage, with its setup floor at 0, added one driver, resized six cells, added seven diodes and routed 29
nets again; its second check found the lane clean::

    round  antenna    load       setup              hold               seconds
    1      4 -> 0     1 -> 0     -0.057 -> 0.091    0.038 -> 0.038     681
    ECO fix: clean after 1 rounds

The final stage, the views (one session a corner) and the pin antenna file followed.

The lane's function checks ran on build B's sources (``signoff run signoff/hde_lane.toml --only
lock,design,bench,coverage,mutants -j 6``; the lane RTL is ``6e9e43f``'s): all five passed. The bench passed 15 of
15 items; coverage 100% of lines (628) and 99.107% of branches (222 of 224); mutants 86.667% of all (26 of 30,
at least 85) and 90% in control logic (18 of 20, at least 70), with the survivors listed before (``sample_first``,
``output_tag`` and ``drive_tag`` never reset, a clock gate's inverted clock, a geometry column never reset, and
``mode_history``'s quiet term).

The rest of the lane's sign-off that does not read its filled GDS ran on build B's final database
(``signoff run signoff/hde_lane.toml --only gatesim,logic,layout,timing,goals -j 6``): SIGNOFF PARTIAL, 22 checks
passed and none failed (``frozen`` not applicable), among them ``slack``, ``electrical``, ``clocks``, ``crossings``,
``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``routing``, ``antenna``, ``power`` and ``ir``::

    figures: synth_cells=27659 cell_area_um2=5.7329e+05 wire_length_um=1.9387e+06 power_mw=54.089 period_ns=8.696
             setup_slack_ns=0.090737 hold_slack_ns=0.03784 timed_endpoints=37492 exceptions=8

Setup is +0.0907 ns in ``func`` at the slow corner and hold +0.0378 ns at the fast, as the fix stage read them.
``drc`` and ``lvs`` read the lane's filled GDS, whose TopMetal2 fill follows the top's GDS, and ``rebuilt``,
``levels``, ``faults`` and ``record`` were left out: the lane is not signed off.

The mended top's repair and fix stages
--------------------------------------

The exploratory top's repair stage (one pass, 0.6 ns setup margin, 0.15 ns hold margin) ended, on the flow's
extraction in flow mode, at -0.160 ns of setup and -1.699 ns of hold, with 36 pins over the slew limit of 2.51 ns
(the worst at 6.27 ns) and 5 over a capacitance limit. Those pins lie on nets that its routing of every net made
longer: 13 nets of 0.14 to 0.43 pF on the detailed routes before the stage came out at 0.31 to 1.34 pF, 1.8 to 4.9
times as much. Extracted on one thread from the databases before and after the stage (the same rules), with the
routed lengths of ``report_wire_length``::

    net (driver)                          before the stage          after the stage
    net8298 (place8304, site_cycles[3])   1,396 um, 0.255 pF        5,405 um, 1.252 pF   (pins 1,363 um apart)
    net8158 (place8164, bc_data[4])       2,213 um, 0.433 pF        4,829 um, 0.978 pF
    net9084 (relay clock, to 5 leaves)    1,951 um, 0.403 pF        6,694 um, 1.335 pF
    net8152                               0.274 pF                  1.029 pF
    nets over 0.8 pF                      3                         13

The global routing in the stage, as the flow's own, cleared its first overflow in extra iterations and ended with
none. ``net7124`` was already 4,906 um long, over pins 1,502 um apart, on the flow's detailed routes. A global
routing of the stage's output from no wires, with the level's arguments (``make run-tcl``, 6 threads), routes
``net9084`` over 2,074 um and ``net8298`` over 1,606 um, but ``net8158`` over 4,925 um, ``net8152`` over 5,076 um
and ``net7124`` over 5,011 um. So the clock net's and ``net8298``'s detours need not come from global routing (the
stage's own global routing was not written out, and its antenna repair routed some nets again), while the others'
are there already.

The fix stage (``func``, both floors at 0) then diverged, and was stopped in its third round::

    ECO fix round 1, check: 29 antenna nets (30 pins), 50 pins over slew or load, setup -0.313 ns, hold -1.595 ns
    ECO fix round 1: 30 diodes, 50 drivers, 27 cells resized, 161 nets routed again
    ECO fix round 2, check: 4 antenna nets (4 pins), 65 pins over slew or load, setup -0.896 ns, hold -0.012 ns

Round 2's worst slews, 5.0 to 6.5 ns, are at the repair stage's lane-pin buffers (``eco_drive_59`` to
``eco_drive_111``) and the lane-edge diodes on the nets before them. Those broadcast nets (``net8138``,
``net8173``, ``net8165``, ``net9064``) were not among round 1's 161 routed nets; extracted, they read 0.39 to
0.69 pF after the repair stage and 1.10 to 1.44 pF in round 2. What raised them, new neighbours from round 1's
routing or something else, is not traced. The fix stage's drivers did not cure the nets that the repair stage had
left long, and its own routing made the load misses more.

The stage's hold of -1.699 ns comes from the same detours. ``net9084`` is the relay clock's net into the leaf
buffers ``clkbuf_leaf_13`` to ``clkbuf_leaf_17`` of ``clk_relay_root_net``, whose inputs stand at 3.76 ns of slew
after the stage. With the stage's output and its extraction (``make run-tcl``, flow SDC, both corners), the worst
hold is the map relay's hop from relay 2 into relay 3, relay 3's clock arriving 2.4 ns late at the fast corner::

    u_map_relay2.out_word[19]$_DFFE_PP_/CLK   1.512   clock network delay (propagated)
    u_map_relay3.out_word[19]$_DFFE_PP_/D     2.037   data arrival time
    u_map_relay3.out_word[19]$_DFFE_PP_/CLK   3.887   clock network delay (propagated)
                                             -1.699   slack (VIOLATED)

What comes next for the top: the repair stage must keep the routes it was judged on, or check its own routing for
detours (routed length against the pins' spread, clock nets first) and mend the nets it finds before the fix stage.
That work is open.

Checks on the mended top's routed netlist
-----------------------------------------

On the exploratory top's detailed routes (``write_verilog`` of its ``5_route.odb`` before the repair stage,
without fill and decap cells, with the old lane's final netlist): ``scripts/four_state.py top`` passed (82 s; every control output known after
reset; ``scan_out`` carries unknown data bits, which the check allows) and ``scripts/scan_shift.py top`` passed
(10 chains, 18,171 elements, 18,881 reset pins watched, 2,160 shift cycles, no failure, 661 s). They are not the
final netlists of a release: the lane was not ``6e9e43f``'s, and the repair and fix stages had not run.

.. image:: release11_rebuild_hde_lane.png
   :width: 100%

Build B's lane (``flow/lib/save_image.tcl`` on ``6_final.odb``).

Not run
-------

The top's build on build B's lane, its sign-off, the ECO, the own checks on the final GDS, the views and the release
run. ``crossings`` and ``equiv`` on the mended top need its final database.
