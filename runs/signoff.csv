name,figure,value
zurna_dbe,bench_cycles_per_sample,2
zurna_dbe,bench_latency_cycles,20
zurna_dbe,cell_area_um2,8498.52
zurna_dbe,core_area_um2,24748.7
zurna_dbe,die_area_um2,26708.2
zurna_dbe,excepted_endpoints,8422
zurna_dbe,exceptions,56
zurna_dbe,hold_slack_ns,0.001034
zurna_dbe,max_delays_ns,19.1634
zurna_dbe,period_ns,0.941176
zurna_dbe,power_mw,140.741
zurna_dbe,setup_slack_ns,0.031256
zurna_dbe,synth_cells,49837
zurna_dbe,timed_endpoints,116259
zurna_dbe,wire_length_um,387144
zurna_dbe_eco,bench_cycles_per_sample,2
zurna_dbe_eco,bench_latency_cycles,20
zurna_dbe_eco,cell_area_um2,8501.09
zurna_dbe_eco,core_area_um2,24748.7
zurna_dbe_eco,die_area_um2,26708.2
zurna_dbe_eco,excepted_endpoints,8437
zurna_dbe_eco,exceptions,58
zurna_dbe_eco,hold_slack_ns,0.000926
zurna_dbe_eco,max_delays_ns,19.5634
zurna_dbe_eco,period_ns,0.941176
zurna_dbe_eco,power_mw,141.74
zurna_dbe_eco,setup_slack_ns,0.011693
zurna_dbe_eco,synth_cells,49889
zurna_dbe_eco,timed_endpoints,116259
zurna_dbe_eco,wire_length_um,388199
