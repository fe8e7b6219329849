name,figure,value
bdm,bench_cycles_per_pair,5524
bdm,cell_area_um2,1.01816e+06
bdm,core_area_um2,3.99755e+06
bdm,die_area_um2,4.12649e+06
bdm,excepted_endpoints,352
bdm,exceptions,24
bdm,hold_slack_ns,0.047426
bdm,max_delays_ns,24.999
bdm,period_ns,8.333
bdm,power_mw,63.8866
bdm,setup_slack_ns,0.591524
bdm,synth_cells,110228
bdm,timed_endpoints,40968
bdm,wire_length_um,2.80136e+06
