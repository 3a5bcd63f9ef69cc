Release 1.1: the release run
============================

Release 1.1's release run built both levels and the metal-only ECO of ``dcb8e78`` from an empty build folder on a
clean clone, signed off all three with the release bars, ran every own check and wrote the hand-off views. The commit
holds the four mends of the top's RTL (table forward, register reset, BIST hold, BIST status), the BIST enables'
mend of both levels, and the flow of ``runs/release11_inputs.rst`` with the relay root's delay cells named as a
balance chain (``cb1d7b1``). Figures are at the slow corner (1.08 V, 125 C) unless named, and ``func`` is the sign-off
mode.

How the run went
----------------

The run was started as ``make signoff NUM_CORES=8 SIGNOFF_RELEASE=1 SIGNOFF_RECORD=1``. It built everything, and then
the sign-off command refused all three sign-off runs at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Version 1.6d of the command does not take ``--record`` together with ``--release``. The own checks went on and were
stopped once the cause was known, and ``scripts/signoff.sh`` (with ``SIGNOFF_RELEASE=1``, without
``SIGNOFF_RECORD``) and ``make views`` were run again on the same build folder, with nothing built again. This is
the recipe of ``make signoff`` after its build steps. ``cd3f39d`` makes ``make signoff`` and ``scripts/signoff.sh``
refuse the two options together before anything is built. No figure of ``runs/signoff.csv`` was renewed: the
``record`` check of each run compares it with the candidate's figures, which it holds.

==============================================  ========  ========
Step                                            ended at  minutes
==============================================  ========  ========
start, empty build folder                       23:54
lane synthesis and placement                    23:58     4
lane tree, global and detailed routing          00:14     16
lane repair stage                               00:50     36
lane fix stage                                  01:06     16
lane final stage, GDS and views                 01:09     3
top synthesis, placement, tree, global routing  01:17     8
top detailed routing                            01:38     21
top repair stage                                01:50     12
top fix stage, final stage and GDS              02:00     10
fill of the lane and the top                    02:04     4
ECO: patched synthesis, ECO stage, GDS, fill    02:14     10
sign-off refused; own checks stopped            02:34     20
lane sign-off, again                            03:25     50
top and ECO sign-off, side by side              @TOPEND@  @TOPMIN@
own checks on GDS files and flat timing         @OWNEND@  @OWNMIN@
views                                           @VIEWEND@ @VIEWMIN@
==============================================  ========  ========

The build took 2 hours 20 minutes, 8 threads on 15 otherwise idle cores. Sign-off ran with 6 threads a run.

The build
---------

The lane came out as the candidate's lane. Its fix stage gave the same table, row for row::

    round  antenna    load       setup              hold
    1      4 -> 2     1 -> 0     -0.057 -> 0.074    0.038 -> 0.033
    2      2 -> 1     0 -> 0     0.074 -> 0.074     0.033 -> 0.034
    3      1 -> 0     0 -> 0     0.074 -> 0.074     0.034 -> 0.034

and its sign-off gave the candidate's figures (setup +0.074484 ns, hold +0.033949 ns, 27,659 cells at synthesis,
1,941,552 um of wire, 54.08 mW).

The top was placed and routed on this lane's views, for the first time since the SRAM-input diodes. Its keep-out check
after global placement passed (no cell in the keep-out; the largest legalization move 165.7 um, ``output1697`` by
the east edge). Global routing ended with no overflow on any layer (2,144,462 um) and -0.288 ns setup, -0.209 ns
hold on its estimate, and detailed routing ended with no violation. The repair stage needed one delay cell in front
of the relay tree's root, where the candidate needed two::

    ECO relay clock: mean arrival 3.574 ns; 52 input stage registers, the earliest u_map_input.samples_q[28]$_DFFE_PP_/CLK at 3.266 ns, 0.307 ns before it
    ECO relay clock: sg13g2_dlygate4sd3_1 in front of the relay's root took the earliest input stage register 0.352 ns past the bound; taken out again
    ECO relay clock: sg13g2_dlygate4sd1_1 in front of the relay's root; the earliest input stage register u_map_input.samples_q[28]$_DFFE_PP_/CLK at 3.438 ns, 0.165 ns before the mean of 3.603 ns

The fix stage was clean after two rounds::

    round  antenna    load       setup              hold
    1      4 -> 3     2 -> 1     0.130 -> 0.130     0.039 -> 0.041
    2      3 -> 0     1 -> 0     0.130 -> 0.130     0.041 -> 0.041

.. image:: release11_release_hde_top.png
   :width: 100%

The final top (``flow/lib/save_image.tcl`` on ``6_final.odb``): the four lanes, the channels, the south strip and
the east column, the keep-out in the north-east and the two result bank SRAMs in the south-east corner.

Sign-off
--------

@SIGNOFF@

Own checks
----------

@OWN@

What was not run or is open
---------------------------

@OPEN@
