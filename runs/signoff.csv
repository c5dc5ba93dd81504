name,figure,value
iecc,bench_read_gbps,35.204
iecc,bench_remap_latency_cycles,5
iecc,bench_write_gbps,35.204
iecc,cell_area_um2,15002.6
iecc,core_area_um2,35149.6
iecc,die_area_um2,36013.3
iecc,excepted_endpoints,8160
iecc,exceptions,14
iecc,hold_slack_ns,-0.021306
iecc,max_delays_ns,0.909
iecc,period_ns,0.909
iecc,power_mw,68.6694
iecc,setup_slack_ns,-0.043635
iecc,synth_cells,77981
iecc,timed_endpoints,91982
iecc,wire_length_um,795383
