name,figure,value
cid,bench_lanes,6
cid,bench_update_cycles,128
cid,cell_area_um2,12188.5
cid,core_area_um2,23769.4
cid,die_area_um2,25159.5
cid,excepted_endpoints,1528
cid,exceptions,22
cid,hold_slack_ns,0.007502
cid,max_delays_ns,0.74
cid,period_ns,0.7407
cid,power_mw,100.885
cid,setup_slack_ns,0.026632
cid,synth_cells,64320
cid,timed_endpoints,56734
cid,update_cycles_over_bound,-22
cid,wire_length_um,387289
