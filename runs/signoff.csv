name,figure,value
cid,bench_lanes,6
cid,bench_update_cycles,128
cid,cell_area_um2,11897.1
cid,core_area_um2,23769.4
cid,die_area_um2,25159.5
cid,excepted_endpoints,15201
cid,exceptions,23
cid,hold_slack_ns,0.000936
cid,max_delays_ns,0.74
cid,period_ns,0.7407
cid,power_mw,100.273
cid,setup_slack_ns,0.029581
cid,synth_cells,64321
cid,timed_endpoints,70408
cid,update_cycles_over_bound,-22
cid,wire_length_um,384852
cid3,bench_lanes,3
cid3,bench_update_cycles,236
cid3,cell_area_um2,9091.45
cid3,core_area_um2,19737.6
cid3,die_area_um2,21006.2
cid3,excepted_endpoints,12837
cid3,exceptions,23
cid3,hold_slack_ns,0.005548
cid3,max_delays_ns,0.74
cid3,period_ns,0.7407
cid3,power_mw,75.2246
cid3,setup_slack_ns,0.0277
cid3,synth_cells,47911
cid3,timed_endpoints,58708
cid3,update_cycles_over_bound,-22
cid3,wire_length_um,301628
