name,figure,value
pdec,bench_decode_cycles,762
pdec,bench_power_from_ns,4384
pdec,bench_power_to_ns,17207
pdec,cell_area_um2,2301.64
pdec,core_area_um2,39630.6
pdec,die_area_um2,40507.5
pdec,excepted_endpoints,756
pdec,exceptions,20
pdec,hold_slack_ns,0.012254
pdec,max_delays_ns,1
pdec,period_ns,1.01725
pdec,power_mw,60.9153
pdec,setup_slack_ns,0.046867
pdec,synth_cells,13026
pdec,timed_endpoints,13596
pdec,wire_length_um,133994
pdec_core,bench_decode_cycles,762
pdec_core,bench_power_from_ns,4384
pdec_core,bench_power_to_ns,17207
pdec_core,cell_area_um2,7436.08
pdec_core,core_area_um2,23169.4
pdec_core,die_area_um2,23833.8
pdec_core,excepted_endpoints,0
pdec_core,exceptions,4
pdec_core,hold_slack_ns,0.013322
pdec_core,period_ns,1.01725
pdec_core,power_mw,41.7122
pdec_core,setup_slack_ns,0.042074
pdec_core,synth_cells,46126
pdec_core,timed_endpoints,39070
pdec_core,wire_length_um,514277
