name,figure,value
zurna_dbe,bench_cycles_per_sample,2
zurna_dbe,bench_latency_cycles,20
zurna_dbe,cell_area_um2,8498.55
zurna_dbe,core_area_um2,24748.7
zurna_dbe,die_area_um2,26708.2
zurna_dbe,excepted_endpoints,5636
zurna_dbe,exceptions,53
zurna_dbe,hold_slack_ns,0.002175
zurna_dbe,max_delays_ns,18.2745
zurna_dbe,period_ns,0.941176
zurna_dbe,power_mw,140.186
zurna_dbe,setup_slack_ns,0.024655
zurna_dbe,synth_cells,49837
zurna_dbe,timed_endpoints,94999
zurna_dbe,wire_length_um,387271
