name,figure,value
zurna_dbe,bench_cycles_per_sample,2
zurna_dbe,bench_latency_cycles,20
zurna_dbe,cell_area_um2,9159.86
zurna_dbe,core_area_um2,24748.7
zurna_dbe,die_area_um2,26708.2
zurna_dbe,excepted_endpoints,5604
zurna_dbe,exceptions,30
zurna_dbe,hold_slack_ns,0.008365
zurna_dbe,max_delays_ns,18.2745
zurna_dbe,period_ns,0.941176
zurna_dbe,power_mw,141.407
zurna_dbe,setup_slack_ns,0.026059
zurna_dbe,synth_cells,49827
zurna_dbe,timed_endpoints,63754
zurna_dbe,wire_length_um,399731
