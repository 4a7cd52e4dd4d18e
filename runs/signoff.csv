name,figure,value
abe,bench_late_tracks,0
abe,bench_latency_cycles,8192
abe,bench_rasterizers,1
abe,bench_slot_cycles,4096
abe,cell_area_um2,402427
abe,core_area_um2,5.54873e+06
abe,die_area_um2,5.57134e+06
abe,excepted_endpoints,9756
abe,exceptions,10
abe,hold_slack_ns,0.079568
abe,latency_excess,0
abe,max_delays_ns,82.142
abe,period_ns,7.142
abe,power_mw,64.6524
abe,setup_slack_ns,0.463376
abe,slot_rate,4096
abe,synth_cells,11199
abe,timed_endpoints,28754
abe,wire_length_um,1.34221e+06
abe_sector,bench_late_tracks,0
abe_sector,bench_latency_cycles,8192
abe_sector,bench_rasterizers,1
abe_sector,bench_slot_cycles,4096
abe_sector,cell_area_um2,370170
abe_sector,core_area_um2,1.09094e+06
abe_sector,die_area_um2,1.14591e+06
abe_sector,excepted_endpoints,0
abe_sector,exceptions,4
abe_sector,hold_slack_ns,0.097325
abe_sector,period_ns,7.142
abe_sector,power_mw,13.7017
abe_sector,setup_slack_ns,0.386552
abe_sector,synth_cells,14951
abe_sector,timed_endpoints,20474
abe_sector,wire_length_um,1.35368e+06
