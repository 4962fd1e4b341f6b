name,figure,value
cid,bench_lanes,6
cid,bench_update_cycles,128
cid,cell_area_um2,11840.8
cid,core_area_um2,23769.4
cid,die_area_um2,25159.5
cid,excepted_endpoints,1566
cid,exceptions,22
cid,hold_slack_ns,0.00561
cid,max_delays_ns,0.74
cid,period_ns,0.7407
cid,power_mw,99.7528
cid,setup_slack_ns,0.00547
cid,synth_cells,64317
cid,timed_endpoints,56774
cid,update_cycles_over_bound,-22
cid,wire_length_um,398403
