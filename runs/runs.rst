Runs
====

One row for each run that decided something. Slack is at the slow corner (1.08 V, 125 C) in mode ``func``, in ns,
with ideal clocks before the clock tree. Hold is the worst of the slow and fast corners. Area is standard-cell area
without macros.

=========================  ===========  ================  ======  ======  ======  ========  ===  ==========
Run                        Commit       Stage reached     WNS     TNS     Hold    Overflow  DRC  Area (um2)
=========================  ===========  ================  ======  ======  ======  ========  ===  ==========
trial placement, hde_lane  ``e9e75da``  global placement  +0.188  0.000   -0.502  n/a       n/a  466,243
trial placement, hde_top   ``e9e75da``  global placement  +0.043  0.000   -0.525  n/a       n/a  see record
placement, hde_lane        ``5cb2797``  global placement  +0.188  0.000   -0.502  n/a       n/a  466,243
placement, hde_top         ``5cb2797``  global placement  -0.009  -0.014  -0.303  n/a       n/a  see record
=========================  ===========  ================  ======  ======  ======  ========  ===  ==========

Records
-------

* Trial placement (``trial_placement.rst``)
