name,figure,value
pdec,bench_decode_cycles,1097
pdec,bench_power_from_ns,4387
pdec,bench_power_to_ns,22687
pdec,cell_area_um2,2534.98
pdec,core_area_um2,39015.2
pdec,die_area_um2,39885.3
pdec,excepted_endpoints,776
pdec,exceptions,20
pdec,hold_slack_ns,0.015496
pdec,max_delays_ns,1
pdec,period_ns,1.01725
pdec,power_mw,60.7923
pdec,setup_slack_ns,0.053886
pdec,synth_cells,13520
pdec,timed_endpoints,13372
pdec,wire_length_um,126862
pdec_core,bench_decode_cycles,1097
pdec_core,bench_power_from_ns,4387
pdec_core,bench_power_to_ns,22687
pdec_core,cell_area_um2,7029.69
pdec_core,core_area_um2,22183.8
pdec_core,die_area_um2,22833
pdec_core,excepted_endpoints,0
pdec_core,exceptions,4
pdec_core,hold_slack_ns,0.015912
pdec_core,period_ns,1.01725
pdec_core,power_mw,41.4167
pdec_core,setup_slack_ns,0.045156
pdec_core,synth_cells,42135
pdec_core,timed_endpoints,37928
pdec_core,wire_length_um,466771
pdec_eco,bench_decode_cycles,1097
pdec_eco,bench_power_from_ns,4384
pdec_eco,bench_power_to_ns,22682
pdec_eco,cell_area_um2,2553.82
pdec_eco,core_area_um2,39015.2
pdec_eco,die_area_um2,39885.3
pdec_eco,excepted_endpoints,764
pdec_eco,exceptions,20
pdec_eco,hold_slack_ns,0.018339
pdec_eco,max_delays_ns,1
pdec_eco,period_ns,1.01725
pdec_eco,power_mw,59.7746
pdec_eco,setup_slack_ns,0.069556
pdec_eco,synth_cells,13427
pdec_eco,timed_endpoints,13226
pdec_eco,wire_length_um,126533
