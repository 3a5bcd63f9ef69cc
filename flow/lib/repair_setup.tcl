# Setup repair after placement

# Size and buffer the slow-corner setup paths on estimated wires; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
report_worst_slack -max -digits 3
