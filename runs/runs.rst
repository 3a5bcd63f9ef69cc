Runs
====

One row for each run that decided something. Slack is at the slow corner (1.08 V, 125 C) in mode ``func``, in ns,
with ideal clocks before the clock tree, estimated wires up to global routing, and the flow's extraction on a filled
GDS. Hold is the worst of the slow and fast corners. Area is standard-cell area without macros, fill, decap and
spares. A commit marked with a trailing ``-`` names the first commit that holds the run's fix: the run itself used
the scripts before it, as its record says.

=========================  ============  ================  =======  ========  ======  ========  ======  ==========
Run                        Commit        Stage reached     WNS      TNS       Hold    Overflow  DRC     Area (um2)
=========================  ============  ================  =======  ========  ======  ========  ======  ==========
trial placement, hde_lane  ``e9e75da``   global placement  +0.188   0.000     -0.502  n/a       n/a     466,243
trial placement, hde_top   ``e9e75da``   global placement  +0.043   0.000     -0.525  n/a       n/a     see record
placement, hde_lane        ``5cb2797``   global placement  +0.188   0.000     -0.502  n/a       n/a     466,243
placement, hde_top         ``5cb2797``   global placement  -0.009   -0.014    -0.303  n/a       n/a     see record
route 1, hde_lane          ``d063a28``-  global routing    n/a      n/a       n/a     3,323     n/a     see record
route 2, hde_lane          ``d063a28``-  placement         -3.659   -43.838   -0.208  n/a       n/a     see record
route 3, hde_lane          ``c806e56``   filled GDS        +0.258   0.000     +0.021  0         0       556,959
clock tree 1, hde_top      ``8900646``-  clock tree        -2.288   n/a       -2.204  n/a       n/a     see record
clock tree 2, hde_top      ``8900646``-  clock tree        stopped  n/a       n/a     n/a       n/a     see record
clock tree 3, hde_top      ``c806e56``   global routing    -3.522   -103.283  +0.030  2,828     n/a     see record
pass 2 route 1, hde_lane   ``903dddc``   filled GDS        -0.111   -0.111    +0.007  0         0       see record
pass 2 route 2, hde_lane   ``a8232a8``-  filled GDS        +0.212   0.000     +0.011  0         0       559,020
pass 2 sign-off, hde_lane  ``f08b6c8``   sign-off          -0.057   -0.057    +0.016  n/a       n/a     559,020
pass 2 route, hde_top      ``cdffd25``   filled GDS        -0.813   -2.244    -0.155  34        0       284,783
pass 2 sign-off, hde_top   ``f08b6c8``   sign-off          -1.588   n/a       -0.167  n/a       n/a     284,783
pass 2 rebuild, hde_top    ``f6b5829``   filled GDS        -0.589   -1.771    -0.100  18        0       282,364
pass 2 sign-off2, hde_top  ``1e5747e``   sign-off          -1.231   n/a       -0.106  n/a       n/a     282,364
pass 3 repair, hde_lane    ``bab8882``   filled GDS        +0.265   0.000     -0.014  0         0       see record
pass 3 sign-off, hde_lane  ``874c40e``   sign-off          -0.009   -0.009    +0.007  n/a       n/a     see record
pass 3 rebuild, hde_top    ``874c40e``   filled GDS        -0.689   n/a       -0.019  12        0       see record
pass 3 sign-off, hde_top   ``874c40e``   sign-off          -1.055   n/a       -0.008  n/a       n/a     see record
pass 4 build, hde_lane     ``84b5b7f``   filled GDS        +0.323   n/a       +0.045  0         0       see record
pass 4 sign-off, hde_lane  ``ef28535``   sign-off          +0.020   n/a       +0.027  n/a       n/a     see record
pass 4 build, hde_top      ``84b5b7f``   filled GDS        -0.431   n/a       -0.002  0         0       see record
pass 4 sign-off, hde_top   ``ef28535``   sign-off          -0.430   n/a       -0.013  n/a       n/a     see record
pass 5 build A, hde_top    ``83dfd45``   filled GDS        -0.386   n/a       -0.018  0         0       see record
pass 5 build B, hde_top    ``e7fc87f``   filled GDS        -0.350   n/a       +0.024  0         0       see record
pass 5 sign-off, hde_lane  ``e7fc87f``   sign-off          +0.020   n/a       +0.027  n/a       n/a     see record
pass 5 sign-off, hde_top   ``e7fc87f``   sign-off          -0.199   n/a       +0.130  n/a       n/a     see record
pass 6 fix, hde_lane       ``ecb37f5``   filled GDS        +0.002   n/a       +0.028  0         0       see record
pass 6 build, hde_top      ``ecb37f5``   filled GDS        -0.533   n/a       +0.011  0         0       see record
pass 6 sign-off, hde_lane  ``ecb37f5``   sign-off          +0.002   n/a       +0.028  n/a       n/a     see record
pass 6 sign-off, hde_top   ``ecb37f5``   sign-off          -0.552   n/a       +0.011  n/a       n/a     see record
pass 6 fix 2, hde_top      ``ceaa126``   filled GDS        +0.050   n/a       +0.005  0         0       see record
pass 6 sign-off2, hde_top  ``ceaa126``   sign-off          +0.001   n/a       +0.005  n/a       n/a     see record
pass 7 build, hde_lane     ``9c78bc5``   filled GDS        +0.059   n/a       +0.053  0         0       576,698
pass 7 sign-off, hde_lane  ``9c78bc5``   sign-off          +0.067   n/a       +0.054  n/a       n/a     576,698
pass 7 build A, hde_top    ``9c78bc5``   repair stage      n/a      n/a       n/a     0         n/a     see record
pass 7 build B, hde_top    ``db0fcbb``   filled GDS        +0.095   n/a       +0.062  0         0       see record
pass 7 sign-off2, hde_top  ``db0fcbb``   sign-off          n/a      n/a       n/a     n/a       n/a     see record
pass 7 fix C, hde_top      ``a7efca4``   filled GDS        +0.008   n/a       +0.065  0         0       316,656
pass 7 sign-off3, hde_top  ``a7efca4``   sign-off          +0.008   n/a       +0.088  n/a       n/a     316,656
pass 7 ECO B, hde_top      ``db0fcbb``   sign-off          n/a      n/a       n/a     n/a       n/a     see record
pass 7 ECO C, hde_top      ``23ada5c``   sign-off          +0.012   n/a       +0.084  n/a       n/a     see record
pass 8 build, hde_lane     ``31e9ecf``   filled GDS        +0.059   n/a       +0.053  0         0       576,698
pass 8 sign-off, hde_lane  ``31e9ecf``   sign-off          +0.067   n/a       +0.054  n/a       n/a     576,698
pass 8 build, hde_top      ``31e9ecf``   filled GDS        +0.008   n/a       +0.065  0         0       316,656
pass 8 sign-off, hde_top   ``31e9ecf``   sign-off          +0.008   n/a       +0.088  n/a       n/a     316,656
pass 8 ECO, hde_top        ``31e9ecf``   sign-off          +0.012   n/a       +0.084  n/a       n/a     see record
pass 9 build, hde_lane     ``ddbfed2``   filled GDS        +0.059   n/a       +0.053  0         0       576,698
pass 9 sign-off, hde_lane  ``ddbfed2``   sign-off          +0.067   n/a       +0.054  n/a       n/a     576,698
pass 9 build, hde_top      ``ddbfed2``   filled GDS        +0.008   n/a       +0.065  0         0       316,656
pass 9 sign-off, hde_top   ``ddbfed2``   sign-off          +0.008   n/a       +0.088  n/a       n/a     316,656
pass 9 ECO, hde_top        ``ddbfed2``   sign-off          +0.012   n/a       +0.084  n/a       n/a     see record
ECO bench race, hde_top    ``2a06d08``   sign-off          +0.012   n/a       +0.084  n/a       n/a     see record
1.1 trial, hde_top         ``cfd640e``   global routing    -0.075   -0.075    -0.335  115       n/a     see record
1.1 placement, hde_top     ``c51c396``   placement         -0.003   -0.003    -0.474  n/a       n/a     see record
1.1 clock tree, hde_top    ``4e2403f``-  clock tree        stopped  n/a       n/a     n/a       n/a     see record
1.1 build 1, hde_top       ``4e2403f``   detailed routing  -9.738   n/a       -5.444  407       1,262     see record
1.1 relay 3 up, hde_top    ``4e2403f``   global routing    -5.360   n/a       -4.908  1,011     n/a     see record
1.1 relay root, hde_top    ``b50cd11``   global routing    -4.756   n/a       -6.058  153       n/a     see record
1.1 relay root 2, hde_top  ``16427f5``   global routing    -4.832   n/a       -0.572  455       n/a     see record
1.1 relay 3 narrow trial   ``92e4d9f``   global routing    -7.959   n/a       -6.769  348       n/a     see record
1.1 gap blockage, hde_top  ``baedf04``   global routing    -3.593   n/a       -0.457  100       n/a     see record
1.1 gap blockage route     ``baedf04``   detailed routing  n/a      n/a       n/a     100       3       see record
1.1 relay 3 west, trial    ``c4e508d``-  detailed routing  -1.897   n/a       -0.262  140       37      see record
1.1 route, hde_top         ``c4e508d``   filled GDS        +0.026   n/a       +0.071  81        0       see record
1.1 sign-off, hde_lane     ``c4e508d``   sign-off          +0.067   n/a       +0.054  n/a       n/a     576,698
1.1 flat timing, hde_top   ``c4e508d``   own checks        -0.350   -0.350    -0.004  n/a       n/a     see record
1.1 relay 3 half, hde_top  ``9510502``   detailed routing  -0.782   n/a       -0.720  0         169     see record
1.1 decap rows, hde_top    ``893c640``   repair stage      -0.446   n/a       -1.290  105       0       see record
1.1 scan buffers, hde_top  ``31b572e``   global routing    -6.249   n/a       -1.079  104       n/a     see record
1.1 repeaters, trial       ``c4e508d``   fix stage         -0.177   n/a       -0.007  n/a       0       see record
1.1 reserve, trial         ``936e7bc``-  global routing    -0.586   n/a       -0.264  0         n/a     see record
1.1 route, hde_top         ``936e7bc``   filled GDS        +0.068   n/a       +0.033  0         0       see record
1.1 sign-off, hde_lane     ``936e7bc``   sign-off          +0.067   n/a       +0.054  n/a       n/a     576,698
1.1 sign-off, ECO          ``936e7bc``   sign-off          +0.068   n/a       +0.033  n/a       n/a     see record
1.1 clock estimate         ``82ac798``   detailed routing  -0.430   n/a       -0.374  0         82      see record
1.1 mends, hde_lane        ``f255964``   fix stage         +0.059   n/a       +0.053  0         0       see record
1.1 mends, hde_top         ``6e9e43f``   detailed routing  -0.263   n/a       -0.320  0         0       see record
1.1 mends fix, hde_top     ``6e9e43f``   fix stage         -0.896   n/a       -0.012  0         n/a     see record
1.1 rebuild A, hde_lane    ``eee915c``   sign-off          -0.254   n/a       +0.038  0         n/a     see record
1.1 rebuild B, hde_lane    ``9ab7f9d``   sign-off          +0.091   n/a       +0.038  0         n/a     see record
1.1 clean lane, hde_lane   ``a66f1e8``   fix stage         +0.091   n/a       +0.038  0         0       see record
1.1 Metal2 55%, hde_top    ``f989d79``   global routing    -7.748   n/a       -0.308  3         n/a     see record
1.1 Metal2 30%, trial      ``1ab2229``-  global routing    -0.322   n/a       -0.479  0         n/a     see record
1.1 Metal2 30%, hde_top    ``1ab2229``   global routing    -0.903   n/a       -0.806  0         n/a     see record
1.1 changed nets, top      ``396b922``   repair stage      -0.177   n/a       -0.131  0         0       see record
1.1 changed fix, hde_top   ``396b922``   fix stage         -0.721   n/a       +0.024  0         n/a     see record
1.1 SRAM diodes, hde_lane  ``4adcdf2``   sign-off          +0.074   n/a       +0.034  0         n/a     see record
1.1 input stage, hde_top   ``885306c``   sign-off          +0.077   n/a       +0.062  0         n/a     see record
1.1 release, hde_lane      ``dcb8e78``   sign-off          +0.074   n/a       +0.034  0         0       574,212
1.1 release 1, hde_top     ``dcb8e78``   sign-off          +0.130   n/a       +0.079  0         0       see record
1.1 release 2, hde_top     ``e7d0978``   sign-off          +0.102   n/a       +0.091  0         0       see record
=========================  ============  ================  =======  ========  ======  ========  ======  ==========

Records
-------

* Trial placement (``trial_placement.rst``)
* First full pass (``first_pass.rst``): the lane to a filled GDS and its sign-off, the top's clock tree and global
  routing
* Second pass (``second_pass.rst``): the lane again with its capture registers under the SRAM pins and a repair stage
  on the routed wires, the top routed to a filled GDS, and the sign-off of both
* Third pass (``third_pass.rst``): the lane's repair stage again, the top rebuilt with TopMetal2 spines and the repair
  stage, and the full sign-off of both, the top's DRC included
* Fourth pass (``fourth_pass.rst``): both levels rebuilt from an empty build folder on a new machine, with the repair
  stage's buffers beside each SRAM, and the full sign-off of both
* Fifth pass (``fifth_pass.rst``): the lane's TopMetal2 fill under the top's straps and its routing-layer fill inside
  its abstract, two top builds with the slow-path strengthening and an input hold margin, and the full sign-off of
  both
* Sixth pass (``sixth_pass.rst``): the fix stage, which closed the lane (SIGNOFF PASS), and the top rebuilt with a new
  strap offset, antenna repair on its global routes and the fix stage, then its fix stage again with a setup guard in
  ``func`` (SIGNOFF PASS); the flat check's reading
* Seventh pass (``seventh_pass.rst``): the release run, both levels rebuilt from an empty build folder on a clean
  clone (stopped and resumed at the top's repair stage, and its fix stage run again), the metal-only ECO built on the
  rebuilt top, and the sign-off of the lane, the top and the ECO
* Eighth pass (``eighth_pass.rst``): one uninterrupted ``make signoff`` from an empty build folder on a clean clone,
  which gave the seventh pass's databases again and SIGNOFF PASS for the lane, the top and the ECO, with every own
  check and the views
* Ninth pass (``ninth_pass.rst``): global placement at the top ending with no cell in the keep-out, a planted fault
  that proves the ECO's order of a drop and a clear, and one uninterrupted ``make signoff`` from an empty build
  folder on a clean clone, which gave the same databases and SIGNOFF PASS for the lane, the top and the ECO
* ECO bench race (``eco_bench_race.rst``): the ECO's bench reads the bit in the second core cycle of each clear and
  fails when the clear wins over a drop in its first; the ECO signed off again with it on the ninth pass's databases
* Release 1.1 placement and first top builds (``release11_placement.rst``): the map pins on the west edge and the
  relay's regions, judged hop by hop on the placed top, the lane-output buffers kept off lane 2, the shift mode's new
  constraints timed on release 1.0's top, and the first top builds: the regions released before the clock tree, and
  the relay's own clock root against the congestion that the registers' tree caused
* Release 1.1 routed top (``release11_route.rst``): relay 3 in the gap's west half beside the banks' channel, the
  first routed top of release 1.1 with its repair and fix stages and the relay's routed hop slacks, the lane's
  sign-off and the own checks on it, and the decap in relay 3's rows
* Release 1.1 port paths and the candidate top (``release11_ports.rst``): the scan outputs' long routes and a port's
  hold at sign-off's extraction, fixed buffers and fix-stage repeaters tried and dropped, the routing reserve of
  Metal4 and TopMetal1 at the gap's foot, the top built on it and its trial sign-off, and the clock wire estimate of
  the balance
* Release 1.1 candidate builds (``release11_candidate.rst``): the strict antenna deck's gate in lane 1 traced to a
  reset buffer that left the lane pins without their diodes, the top's stalled antenna rounds, the candidate of
  ``9b0a67b`` (SIGNOFF PASS on the lane, the top and the ECO; the strict deck failing on two lane 2 inputs), the lane
  pins' gate areas for the top's antenna checks, and the candidate of ``faf712b``
* Release 1.1 mended RTL (``release11_mended.rst``): the first layout of the top with the table forward, register
  reset, BIST hold, status and enable mends, on a lane of the RTL before the enable mend
* Release 1.1 rebuild (``release11_rebuild.rst``): the clean rebuild's lane short of setup at sign-off, its repair
  stage timed on sign-off's capacitance and its fix stage's setup floor, and the mended top's repair stage, whose
  routing of every net left detours that its fix stage could not mend
* Release 1.1 reserve (``release11_reserve.rst``): the lane rebuilt exactly from an empty folder, the top's Metal2
  reserve that ended its detours round both channels, the repair stage that routes only the nets it changes, and the
  fix stage short of setup on the map input stage's hop into relay 0
* Release 1.1 skew (``release11_skew.rst``): relay stage 0's check bits clocked 0.6 ns later, which closed the
  residue path, the fix stage's diode pairs, the lane SIGNOFF PASS, and the top and ECO failing on the input stage's
  port budget and skew and on one unlisted crossing
* Release 1.1 input stage (``release11_inputs.rst``): the crossing entry of the TAP's done, the flat check's
  exception through the lanes' pins, the repair stage's fresh constraints and its delay cells in front of the relay
  tree's root that bring the input stage to the mean clock arrival, and the lane's diodes at SRAM inputs that the
  strict antenna deck had failed on; the lane SIGNOFF PASS and the candidate top
* Release 1.1 release run (``release11_release.rst``): both levels and the ECO built from an empty build folder, the
  sign-off command's refusal of the record in a release run, the fix stage's clock buffers for register clock pins
  that closed the top's clock slew at four spare flops, the renewed record, and the release sign-off
