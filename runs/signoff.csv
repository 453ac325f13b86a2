name,figure,value
bridge_chip,bench_cycles,73632
bridge_chip,bench_full_load_all_tags_busy_percent,99.9
bridge_chip,bench_full_load_end_ns,316113
bridge_chip,bench_full_load_mbps,90.9
bridge_chip,bench_full_load_start_ns,116109
bridge_chip,bench_half_load_mbps,45
bridge_chip,bench_idle_end_ns,855009
bridge_chip,bench_idle_start_ns,755009
bridge_chip,bench_status_latency_cycles,4
bridge_chip,cell_area_um2,1.53058e+06
bridge_chip,core_area_um2,5.59742e+06
bridge_chip,die_area_um2,9.7969e+06
bridge_chip,excepted_endpoints,17479
bridge_chip,exceptions,11
bridge_chip,hold_slack_ns,0.028672
bridge_chip,max_delays_ns,8
bridge_chip,period_ns,8.333
bridge_chip,power_mw,74.3483
bridge_chip,setup_slack_ns,0.269603
bridge_chip,synth_cells,44264
bridge_chip,timed_endpoints,110886
bridge_chip,wire_length_um,6.5834e+06
