name,figure,value
iecc,bench_read_gbps,35.204
iecc,bench_remap_latency_cycles,5
iecc,bench_write_gbps,35.204
iecc,cell_area_um2,15263.2
iecc,core_area_um2,35149.6
iecc,die_area_um2,36013.3
iecc,excepted_endpoints,9232
iecc,exceptions,14
iecc,hold_slack_ns,0.004171
iecc,max_delays_ns,0.909
iecc,period_ns,0.909
iecc,power_mw,70.2296
iecc,setup_slack_ns,0.010052
iecc,synth_cells,79206
iecc,timed_endpoints,93047
iecc,wire_length_um,799896
iecc_eco,bench_read_gbps,35.204
iecc_eco,bench_remap_latency_cycles,5
iecc_eco,bench_write_gbps,35.204
iecc_eco,cell_area_um2,15263.2
iecc_eco,core_area_um2,35149.6
iecc_eco,die_area_um2,36013.3
iecc_eco,excepted_endpoints,9232
iecc_eco,exceptions,14
iecc_eco,hold_slack_ns,0.004171
iecc_eco,max_delays_ns,0.909
iecc_eco,period_ns,0.909
iecc_eco,power_mw,70.2296
iecc_eco,setup_slack_ns,0.010052
iecc_eco,synth_cells,79206
iecc_eco,timed_endpoints,93047
iecc_eco,wire_length_um,799896
