# Port hold margin of the top's fix stage

# Read after ports.sdc, whose budgets it tightens for the fix stage only. Sign-off times the top against the lanes'
# views, and flat timing against their netlists, where the mean clock arrival that the budgets count from takes in
# every lane register. On the c4e508d top flat timing read the hold of m_res_tdata[2] at -0.004 ns, where the fix
# stage had left at least +0.071 ns, so the fix stage repairs the functional outputs' hold 0.10 ns beyond their budget.
set_output_delay {*}$core -min -0.10 $result_outputs
set_output_delay {*}$core -min -0.10 [get_ports s_map_tready]
set_output_delay {*}$register -min -0.10 $register_outputs
