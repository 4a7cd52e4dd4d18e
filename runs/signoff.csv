name,figure,value
abe-capture,bench_late_tracks,0
abe-capture,bench_latency_cycles,8192
abe-capture,bench_rasterizers,1
abe-capture,bench_slot_cycles,4096
abe-capture,cell_area_um2,397746
abe-capture,core_area_um2,5.54873e+06
abe-capture,die_area_um2,5.57134e+06
abe-capture,excepted_endpoints,9748
abe-capture,exceptions,10
abe-capture,hold_slack_ns,0.061055
abe-capture,latency_excess,0
abe-capture,max_delays_ns,82.142
abe-capture,period_ns,7.142
abe-capture,power_mw,42.6201
abe-capture,setup_slack_ns,1.13202
abe-capture,slot_rate,4096
abe-capture,synth_cells,11278
abe-capture,timed_endpoints,28750
abe-capture,wire_length_um,1.30628e+06
abe-scanpins,bench_late_tracks,0
abe-scanpins,bench_latency_cycles,8192
abe-scanpins,bench_rasterizers,1
abe-scanpins,bench_slot_cycles,4096
abe-scanpins,cell_area_um2,397746
abe-scanpins,core_area_um2,5.54873e+06
abe-scanpins,die_area_um2,5.57134e+06
abe-scanpins,excepted_endpoints,9748
abe-scanpins,exceptions,10
abe-scanpins,hold_slack_ns,0.061055
abe-scanpins,latency_excess,0
abe-scanpins,max_delays_ns,82.142
abe-scanpins,period_ns,7.142
abe-scanpins,power_mw,42.6201
abe-scanpins,setup_slack_ns,1.13202
abe-scanpins,slot_rate,4096
abe-scanpins,synth_cells,11278
abe-scanpins,timed_endpoints,28750
abe-scanpins,wire_length_um,1.30686e+06
abe_150-capture,bench_late_tracks,0
abe_150-capture,bench_latency_cycles,8192
abe_150-capture,bench_rasterizers,1
abe_150-capture,bench_slot_cycles,4096
abe_150-capture,cell_area_um2,397746
abe_150-capture,core_area_um2,5.54873e+06
abe_150-capture,die_area_um2,5.57134e+06
abe_150-capture,excepted_endpoints,9748
abe_150-capture,exceptions,10
abe_150-capture,hold_slack_ns,0.061055
abe_150-capture,latency_excess,0
abe_150-capture,max_delays_ns,81.666
abe_150-capture,period_ns,6.666
abe_150-capture,power_mw,45.6477
abe_150-capture,setup_slack_ns,0.656023
abe_150-capture,slot_rate,4096
abe_150-capture,synth_cells,11278
abe_150-capture,timed_endpoints,28750
abe_150-capture,wire_length_um,1.30628e+06
abe_150-scanpins,bench_late_tracks,0
abe_150-scanpins,bench_latency_cycles,8192
abe_150-scanpins,bench_rasterizers,1
abe_150-scanpins,bench_slot_cycles,4096
abe_150-scanpins,cell_area_um2,397746
abe_150-scanpins,core_area_um2,5.54873e+06
abe_150-scanpins,die_area_um2,5.57134e+06
abe_150-scanpins,excepted_endpoints,9748
abe_150-scanpins,exceptions,10
abe_150-scanpins,hold_slack_ns,0.061055
abe_150-scanpins,latency_excess,0
abe_150-scanpins,max_delays_ns,81.666
abe_150-scanpins,period_ns,6.666
abe_150-scanpins,power_mw,45.6477
abe_150-scanpins,setup_slack_ns,0.656023
abe_150-scanpins,slot_rate,4096
abe_150-scanpins,synth_cells,11278
abe_150-scanpins,timed_endpoints,28750
abe_150-scanpins,wire_length_um,1.30686e+06
abe_r2,bench_late_tracks,0
abe_r2,bench_latency_cycles,4096
abe_r2,bench_rasterizers,2
abe_r2,bench_slot_cycles,2048
abe_r2,cell_area_um2,397854
abe_r2,core_area_um2,6.45693e+06
abe_r2,die_area_um2,6.48132e+06
abe_r2,excepted_endpoints,9740
abe_r2,exceptions,10
abe_r2,hold_slack_ns,0.079683
abe_r2,latency_excess,0
abe_r2,max_delays_ns,82.142
abe_r2,period_ns,7.142
abe_r2,power_mw,64.5488
abe_r2,setup_slack_ns,0.885284
abe_r2,slot_rate,4096
abe_r2,synth_cells,11199
abe_r2,timed_endpoints,28738
abe_r2,wire_length_um,1.41727e+06
abe_sector-capture,bench_late_tracks,0
abe_sector-capture,bench_latency_cycles,8192
abe_sector-capture,bench_rasterizers,1
abe_sector-capture,bench_slot_cycles,4096
abe_sector-capture,cell_area_um2,356306
abe_sector-capture,core_area_um2,1.09094e+06
abe_sector-capture,die_area_um2,1.14591e+06
abe_sector-capture,excepted_endpoints,0
abe_sector-capture,exceptions,4
abe_sector-capture,hold_slack_ns,0.074375
abe_sector-capture,period_ns,7.142
abe_sector-capture,power_mw,8.26225
abe_sector-capture,setup_slack_ns,0.815487
abe_sector-capture,synth_cells,14816
abe_sector-capture,timed_endpoints,20534
abe_sector-capture,wire_length_um,1.27043e+06
abe_sector_150-capture,bench_late_tracks,0
abe_sector_150-capture,bench_latency_cycles,8192
abe_sector_150-capture,bench_rasterizers,1
abe_sector_150-capture,bench_slot_cycles,4096
abe_sector_150-capture,cell_area_um2,356306
abe_sector_150-capture,core_area_um2,1.09094e+06
abe_sector_150-capture,die_area_um2,1.14591e+06
abe_sector_150-capture,excepted_endpoints,0
abe_sector_150-capture,exceptions,4
abe_sector_150-capture,hold_slack_ns,0.074375
abe_sector_150-capture,period_ns,6.666
abe_sector_150-capture,power_mw,8.85071
abe_sector_150-capture,setup_slack_ns,0.339487
abe_sector_150-capture,synth_cells,14816
abe_sector_150-capture,timed_endpoints,20534
abe_sector_150-capture,wire_length_um,1.27043e+06
abe_sector_r2,bench_late_tracks,0
abe_sector_r2,bench_latency_cycles,4096
abe_sector_r2,bench_rasterizers,2
abe_sector_r2,bench_slot_cycles,2048
abe_sector_r2,cell_area_um2,495173
abe_sector_r2,core_area_um2,1.29412e+06
abe_sector_r2,die_area_um2,1.35356e+06
abe_sector_r2,excepted_endpoints,0
abe_sector_r2,exceptions,4
abe_sector_r2,hold_slack_ns,0.059822
abe_sector_r2,period_ns,7.142
abe_sector_r2,power_mw,13.5197
abe_sector_r2,setup_slack_ns,0.471989
abe_sector_r2,synth_cells,22362
abe_sector_r2,timed_endpoints,26844
abe_sector_r2,wire_length_um,1.63702e+06
