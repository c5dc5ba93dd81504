name,figure,value
iecc,bench_read_gbps,35.204
iecc,bench_remap_latency_cycles,5
iecc,bench_write_gbps,35.204
iecc,cell_area_um2,15185.7
iecc,core_area_um2,35149.6
iecc,die_area_um2,36013.3
iecc,excepted_endpoints,9256
iecc,exceptions,14
iecc,hold_slack_ns,-0.00165
iecc,max_delays_ns,0.909
iecc,period_ns,0.909
iecc,power_mw,69.9258
iecc,setup_slack_ns,0.006886
iecc,synth_cells,78844
iecc,timed_endpoints,91982
iecc,wire_length_um,807663
