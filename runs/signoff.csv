name,figure,value
zws_top,bench_cycles_per_4k,128.07
zws_top,bench_cycles_per_append,1
zws_top,cell_area_um2,19681.8
zws_top,core_area_um2,59047.8
zws_top,die_area_um2,61289.2
zws_top,excepted_endpoints,422
zws_top,exceptions,14
zws_top,hold_slack_ns,0.006105
zws_top,max_delays_ns,1.176
zws_top,period_ns,1.176
zws_top,power_mw,43.3474
zws_top,setup_slack_ns,0.012945
zws_top,synth_cells,103665
zws_top,timed_endpoints,107697
zws_top,wire_length_um,1.36857e+06
