name,figure,value
abe-ties,bench_late_tracks,0
abe-ties,bench_latency_cycles,8192
abe-ties,bench_rasterizers,1
abe-ties,bench_slot_cycles,4096
abe-ties,cell_area_um2,397746
abe-ties,core_area_um2,5.54873e+06
abe-ties,die_area_um2,5.57134e+06
abe-ties,excepted_endpoints,9748
abe-ties,exceptions,10
abe-ties,hold_slack_ns,0.061055
abe-ties,latency_excess,0
abe-ties,max_delays_ns,82.142
abe-ties,period_ns,7.142
abe-ties,power_mw,42.6201
abe-ties,setup_slack_ns,1.13202
abe-ties,slot_rate,4096
abe-ties,synth_cells,11299
abe-ties,timed_endpoints,28750
abe-ties,wire_length_um,1.30628e+06
abe_150-ties,bench_late_tracks,0
abe_150-ties,bench_latency_cycles,8192
abe_150-ties,bench_rasterizers,1
abe_150-ties,bench_slot_cycles,4096
abe_150-ties,cell_area_um2,397746
abe_150-ties,core_area_um2,5.54873e+06
abe_150-ties,die_area_um2,5.57134e+06
abe_150-ties,excepted_endpoints,9748
abe_150-ties,exceptions,10
abe_150-ties,hold_slack_ns,0.061055
abe_150-ties,latency_excess,0
abe_150-ties,max_delays_ns,81.666
abe_150-ties,period_ns,6.666
abe_150-ties,power_mw,45.6477
abe_150-ties,setup_slack_ns,0.656023
abe_150-ties,slot_rate,4096
abe_150-ties,synth_cells,11299
abe_150-ties,timed_endpoints,28750
abe_150-ties,wire_length_um,1.30628e+06
abe_sector-ties,bench_late_tracks,0
abe_sector-ties,bench_latency_cycles,8192
abe_sector-ties,bench_rasterizers,1
abe_sector-ties,bench_slot_cycles,4096
abe_sector-ties,cell_area_um2,356306
abe_sector-ties,core_area_um2,1.09094e+06
abe_sector-ties,die_area_um2,1.14591e+06
abe_sector-ties,excepted_endpoints,0
abe_sector-ties,exceptions,4
abe_sector-ties,hold_slack_ns,0.074375
abe_sector-ties,period_ns,7.142
abe_sector-ties,power_mw,8.26225
abe_sector-ties,setup_slack_ns,0.815486
abe_sector-ties,synth_cells,14763
abe_sector-ties,timed_endpoints,20534
abe_sector-ties,wire_length_um,1.27045e+06
abe_sector_150-ties,bench_late_tracks,0
abe_sector_150-ties,bench_latency_cycles,8192
abe_sector_150-ties,bench_rasterizers,1
abe_sector_150-ties,bench_slot_cycles,4096
abe_sector_150-ties,cell_area_um2,356306
abe_sector_150-ties,core_area_um2,1.09094e+06
abe_sector_150-ties,die_area_um2,1.14591e+06
abe_sector_150-ties,excepted_endpoints,0
abe_sector_150-ties,exceptions,4
abe_sector_150-ties,hold_slack_ns,0.074375
abe_sector_150-ties,period_ns,6.666
abe_sector_150-ties,power_mw,8.85071
abe_sector_150-ties,setup_slack_ns,0.339487
abe_sector_150-ties,synth_cells,14763
abe_sector_150-ties,timed_endpoints,20534
abe_sector_150-ties,wire_length_um,1.27045e+06
