name,figure,value
hde_lane,bench_site_cycles,493
hde_lane,cell_area_um2,574212
hde_lane,core_area_um2,2.20622e+06
hde_lane,die_area_um2,2.29255e+06
hde_lane,excepted_endpoints,0
hde_lane,exceptions,8
hde_lane,hold_slack_ns,0.033949
hde_lane,period_ns,8.696
hde_lane,power_mw,54.0787
hde_lane,setup_slack_ns,0.074484
hde_lane,synth_cells,27659
hde_lane,timed_endpoints,37492
hde_lane,wire_length_um,1.94155e+06
hde_top,bench_site_cycles,493
hde_top,cell_area_um2,346347
hde_top,core_area_um2,1.12957e+07
hde_top,die_area_um2,1.14463e+07
hde_top,excepted_endpoints,2754
hde_top,exceptions,24
hde_top,hold_slack_ns,0.062379
hde_top,max_delays_ns,66.088
hde_top,period_ns,8.696
hde_top,power_mw,243.642
hde_top,setup_slack_ns,0.076798
hde_top,synth_cells,10968
hde_top,timed_endpoints,20189
hde_top,wire_length_um,1.84303e+06
hde_top_eco,bench_site_cycles,493
hde_top_eco,cell_area_um2,346347
hde_top_eco,core_area_um2,1.12957e+07
hde_top_eco,die_area_um2,1.14463e+07
hde_top_eco,excepted_endpoints,2756
hde_top_eco,exceptions,24
hde_top_eco,hold_slack_ns,0.062379
hde_top_eco,max_delays_ns,66.088
hde_top_eco,period_ns,8.696
hde_top_eco,power_mw,243.644
hde_top_eco,setup_slack_ns,0.076798
hde_top_eco,synth_cells,11025
hde_top_eco,timed_endpoints,20195
hde_top_eco,wire_length_um,1.84476e+06
