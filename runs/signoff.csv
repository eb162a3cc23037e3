name,figure,value
khamsin_tbu,bench_glookups_per_s,8.484
khamsin_tbu,bench_hit_latency_cycles,4
khamsin_tbu,bench_virus_window_end_ns,4524
khamsin_tbu,bench_virus_window_start_ns,1695
khamsin_tbu,cell_area_um2,5858.67
khamsin_tbu,core_area_um2,164064
khamsin_tbu,die_area_um2,165000
khamsin_tbu,excepted_endpoints,680
khamsin_tbu,exceptions,17
khamsin_tbu,hold_slack_ns,0.009452
khamsin_tbu,max_delays_ns,0.943
khamsin_tbu,period_ns,0.943
khamsin_tbu,power_mw,395.637
khamsin_tbu,setup_slack_ns,0.002789
khamsin_tbu,synth_cells,23218
khamsin_tbu,timed_endpoints,31598
khamsin_tbu,wire_length_um,822364
tbu_port,bench_glookups_per_s,1.0604
tbu_port,bench_hit_latency_cycles,4
tbu_port,bench_virus_window_end_ns,3739
tbu_port,bench_virus_window_start_ns,1475.8
tbu_port,cell_area_um2,5034.42
tbu_port,core_area_um2,14867.4
tbu_port,die_area_um2,15131.9
tbu_port,excepted_endpoints,0
tbu_port,exceptions,4
tbu_port,hold_slack_ns,0.007443
tbu_port,period_ns,0.943
tbu_port,power_mw,48.3812
tbu_port,setup_slack_ns,0.000529
tbu_port,synth_cells,32181
tbu_port,timed_endpoints,22242
tbu_port,wire_length_um,234118
