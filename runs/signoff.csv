name,figure,value
ipu,bench_cycles,3113
ipu,bench_head_rate_pct,100
ipu,bench_latency_cycles,7
ipu,bench_throughput_pct,100
ipu,cell_area_um2,10674.6
ipu,core_area_um2,52464.7
ipu,die_area_um2,52970.9
ipu,excepted_endpoints,0
ipu,exceptions,1
ipu,hold_slack_ns,0.002561
ipu,period_ns,1
ipu,power_mw,90.9709
ipu,setup_slack_ns,0.003454
ipu,synth_cells,55742
ipu,timed_endpoints,63290
ipu,wire_length_um,732789
ipu_eco,bench_cycles,3113
ipu_eco,bench_head_rate_pct,100
ipu_eco,bench_latency_cycles,7
ipu_eco,bench_throughput_pct,100
ipu_eco,cell_area_um2,10874.6
ipu_eco,core_area_um2,52464.7
ipu_eco,die_area_um2,52970.9
ipu_eco,excepted_endpoints,0
ipu_eco,exceptions,1
ipu_eco,hold_slack_ns,0.003144
ipu_eco,period_ns,1
ipu_eco,power_mw,91.0925
ipu_eco,setup_slack_ns,0.001425
ipu_eco,synth_cells,75136
ipu_eco,timed_endpoints,63290
ipu_eco,wire_length_um,732970
