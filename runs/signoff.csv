name,figure,value
hde_lane,bench_site_cycles,493
hde_lane,cell_area_um2,576375
hde_lane,core_area_um2,2.20622e+06
hde_lane,die_area_um2,2.29255e+06
hde_lane,excepted_endpoints,0
hde_lane,exceptions,8
hde_lane,hold_slack_ns,0.007395
hde_lane,period_ns,8.696
hde_lane,power_mw,53.0203
hde_lane,setup_slack_ns,-0.008604
hde_lane,synth_cells,27605
hde_lane,timed_endpoints,37504
hde_lane,wire_length_um,1.9703e+06
