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
bdm-eco1,bench_cycles_per_pair,5524
bdm-eco1,cell_area_um2,1.0202e+06
bdm-eco1,core_area_um2,3.99755e+06
bdm-eco1,die_area_um2,4.12649e+06
bdm-eco1,excepted_endpoints,352
bdm-eco1,exceptions,24
bdm-eco1,hold_slack_ns,0.049869
bdm-eco1,max_delays_ns,24.999
bdm-eco1,period_ns,8.333
bdm-eco1,power_mw,63.8857
bdm-eco1,setup_slack_ns,0.592131
bdm-eco1,synth_cells,110228
bdm-eco1,timed_endpoints,38784
bdm-eco1,wire_length_um,2.80289e+06
bdm-r2,bench_cycles_per_pair,5524
bdm-r2,cell_area_um2,1.01376e+06
bdm-r2,core_area_um2,3.99755e+06
bdm-r2,die_area_um2,4.12649e+06
bdm-r2,excepted_endpoints,406
bdm-r2,exceptions,28
bdm-r2,hold_slack_ns,0.050035
bdm-r2,max_delays_ns,64.999
bdm-r2,period_ns,8.333
bdm-r2,power_mw,31.915
bdm-r2,setup_slack_ns,0.715769
bdm-r2,synth_cells,108753
bdm-r2,timed_endpoints,57963
bdm-r2,wire_length_um,2.83816e+06
bdm-r3,bench_cycles_per_pair,5557
bdm-r3,cell_area_um2,1.09821e+06
bdm-r3,core_area_um2,3.99755e+06
bdm-r3,die_area_um2,4.12649e+06
bdm-r3,excepted_endpoints,824
bdm-r3,exceptions,31
bdm-r3,hold_slack_ns,0.04929
bdm-r3,max_delays_ns,63.333
bdm-r3,multicycles,3
bdm-r3,period_ns,6.667
bdm-r3,power_mw,37.8252
bdm-r3,setup_slack_ns,0.15167
bdm-r3,synth_cells,118786
bdm-r3,timed_endpoints,63906
bdm-r3,wire_length_um,3.03882e+06
