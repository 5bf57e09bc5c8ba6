name,figure,value
probe_bank,bench_bist_cycles,20856
probe_bank,bench_latency_cycles,26
probe_bank,bench_lookups_per_cycle,0.5
probe_bank,cell_area_um2,2334.59
probe_bank,core_area_um2,11354.2
probe_bank,die_area_um2,12089.5
probe_bank,excepted_endpoints,48
probe_bank,exceptions,10
probe_bank,hold_slack_ns,0.009089
probe_bank,period_ns,0.8333
probe_bank,power_mw,26.1271
probe_bank,setup_slack_ns,0.006581
probe_bank,synth_cells,10446
probe_bank,timed_endpoints,27964
probe_bank,wire_length_um,122548
