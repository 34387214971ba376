name,figure,value
hawkshead_pos,bench_cycles,12599
hawkshead_pos,bench_first_dispatch_cycles,8
hawkshead_pos,bench_requests_per_kcycle,1000
hawkshead_pos,cell_area_um2,7471.33
hawkshead_pos,core_area_um2,114315
hawkshead_pos,die_area_um2,115823
hawkshead_pos,excepted_endpoints,4514
hawkshead_pos,exceptions,16
hawkshead_pos,hold_slack_ns,0.006999
hawkshead_pos,max_delays_ns,14.75
hawkshead_pos,period_ns,1.25
hawkshead_pos,power_mw,206.766
hawkshead_pos,setup_slack_ns,0.062647
hawkshead_pos,synth_cells,30207
hawkshead_pos,timed_endpoints,52147
hawkshead_pos,wire_length_um,1.13533e+06
pos_slice,bench_cycles,12599
pos_slice,bench_first_dispatch_cycles,8
pos_slice,bench_requests_per_kcycle,1000
pos_slice,cell_area_um2,5012.74
pos_slice,core_area_um2,16460.2
pos_slice,die_area_um2,17052.8
pos_slice,excepted_endpoints,0
pos_slice,exceptions,4
pos_slice,hold_slack_ns,0.007102
pos_slice,period_ns,1.25
pos_slice,power_mw,38.1926
pos_slice,setup_slack_ns,0.093906
pos_slice,synth_cells,27441
pos_slice,timed_endpoints,34954
pos_slice,wire_length_um,304154
