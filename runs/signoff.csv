name,figure,value
bdm,bench_cycles_per_pair,5523
bdm,cell_area_um2,1.08747e+06
bdm,core_area_um2,3.99755e+06
bdm,die_area_um2,4.09064e+06
bdm,excepted_endpoints,352
bdm,exceptions,24
bdm,hold_slack_ns,0.052263
bdm,max_delays_ns,24.999
bdm,period_ns,8.333
bdm,power_mw,64.3937
bdm,setup_slack_ns,0.731762
bdm,synth_cells,110789
bdm,timed_endpoints,40978
bdm,wire_length_um,2.89466e+06
