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
abe-recovery,bench_late_tracks,0
abe-recovery,bench_latency_cycles,8192
abe-recovery,bench_rasterizers,1
abe-recovery,bench_slot_cycles,4096
abe-recovery,cell_area_um2,396920
abe-recovery,core_area_um2,5.54873e+06
abe-recovery,die_area_um2,5.57134e+06
abe-recovery,excepted_endpoints,9748
abe-recovery,exceptions,10
abe-recovery,hold_slack_ns,0.100886
abe-recovery,latency_excess,0
abe-recovery,max_delays_ns,82.142
abe-recovery,period_ns,7.142
abe-recovery,power_mw,40.0539
abe-recovery,setup_slack_ns,0.210254
abe-recovery,slot_rate,4096
abe-recovery,synth_cells,11195
abe-recovery,timed_endpoints,28750
abe-recovery,wire_length_um,1.30177e+06
abe-ties,bench_late_tracks,0
abe-ties,bench_latency_cycles,8192
abe-ties,bench_rasterizers,1
abe-ties,bench_slot_cycles,4096
abe-ties,cell_area_um2,397138
abe-ties,core_area_um2,5.54873e+06
abe-ties,die_area_um2,5.57134e+06
abe-ties,excepted_endpoints,9748
abe-ties,exceptions,10
abe-ties,hold_slack_ns,0.04799
abe-ties,latency_excess,0
abe-ties,max_delays_ns,82.142
abe-ties,period_ns,7.142
abe-ties,power_mw,41.194
abe-ties,setup_slack_ns,0.172145
abe-ties,slot_rate,4096
abe-ties,synth_cells,11230
abe-ties,timed_endpoints,28750
abe-ties,wire_length_um,1.31292e+06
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
abe_sector-ties,bench_late_tracks,0
abe_sector-ties,bench_latency_cycles,8192
abe_sector-ties,bench_rasterizers,1
abe_sector-ties,bench_slot_cycles,4096
abe_sector-ties,cell_area_um2,354058
abe_sector-ties,core_area_um2,1.09094e+06
abe_sector-ties,die_area_um2,1.14591e+06
abe_sector-ties,excepted_endpoints,0
abe_sector-ties,exceptions,4
abe_sector-ties,hold_slack_ns,0.070938
abe_sector-ties,period_ns,7.142
abe_sector-ties,power_mw,7.88908
abe_sector-ties,setup_slack_ns,0.330718
abe_sector-ties,synth_cells,14765
abe_sector-ties,timed_endpoints,20534
abe_sector-ties,wire_length_um,1.34256e+06
