name,figure,value
slrx,bench_keystream_cycles_per_block,21
slrx,bench_lookup_interval_cycles,4
slrx,bench_lookup_latency_cycles,3
slrx,bench_payload_cycles_per_beat,1
slrx,cell_area_um2,8325.09
slrx,core_area_um2,29628.4
slrx,die_area_um2,31175.5
slrx,excepted_endpoints,856
slrx,exceptions,22
slrx,hold_slack_ns,0.003248
slrx,max_delays_ns,1.16257
slrx,period_ns,1.16257
slrx,power_mw,27.3392
slrx,setup_slack_ns,0.02203
slrx,synth_cells,50395
slrx,timed_endpoints,50738
slrx,wire_length_um,424048
slrx_eco,bench_keystream_cycles_per_block,21
slrx_eco,bench_lookup_interval_cycles,4
slrx_eco,bench_lookup_latency_cycles,3
slrx_eco,bench_payload_cycles_per_beat,1
slrx_eco,cell_area_um2,8727
slrx_eco,core_area_um2,29628.4
slrx_eco,die_area_um2,31175.5
slrx_eco,excepted_endpoints,856
slrx_eco,exceptions,22
slrx_eco,hold_slack_ns,0.006654
slrx_eco,max_delays_ns,1.16257
slrx_eco,period_ns,1.16257
slrx_eco,power_mw,27.7455
slrx_eco,setup_slack_ns,0.015447
slrx_eco,synth_cells,50395
slrx_eco,timed_endpoints,50738
slrx_eco,wire_length_um,428614
