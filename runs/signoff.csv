name,figure,value
pdaf_wsched,bench_correlators,6
pdaf_wsched,bench_window_cycles,2052
pdaf_wsched,cell_area_um2,20067.2
pdaf_wsched,core_area_um2,50535.8
pdaf_wsched,die_area_um2,51753.2
pdaf_wsched,excepted_endpoints,776
pdaf_wsched,exceptions,16
pdaf_wsched,hold_slack_ns,0.006001
pdaf_wsched,max_delays_ns,1
pdaf_wsched,period_ns,1.176
pdaf_wsched,power_mw,64.2636
pdaf_wsched,setup_slack_ns,0.017964
pdaf_wsched,synth_cells,131609
pdaf_wsched,timed_endpoints,88915
pdaf_wsched,window_cycles_at_8_correlators,1539
pdaf_wsched,wire_length_um,963350
