name,figure,value
soroti,bench_bd_latency_cycles,6
soroti,bench_underruns,0
soroti,cell_area_um2,2.80411e+06
soroti,core_area_um2,5.10294e+06
soroti,die_area_um2,8.95206e+06
soroti,excepted_endpoints,45100
soroti,exceptions,31
soroti,hold_slack_ns,0.057183
soroti,max_delays_ns,38.695
soroti,multicycles,29
soroti,period_ns,8.695
soroti,power_mw,122.166
soroti,setup_slack_ns,0.04536
soroti,synth_cells,114584
soroti,timed_endpoints,211706
soroti,wire_length_um,9.42285e+06
soroti_eco,bench_bd_latency_cycles,6
soroti_eco,bench_underruns,0
soroti_eco,cell_area_um2,2.80367e+06
soroti_eco,core_area_um2,5.10294e+06
soroti_eco,die_area_um2,8.95206e+06
soroti_eco,excepted_endpoints,45048
soroti_eco,exceptions,31
soroti_eco,hold_slack_ns,0.042927
soroti_eco,max_delays_ns,38.695
soroti_eco,multicycles,29
soroti_eco,period_ns,8.695
soroti_eco,power_mw,123.116
soroti_eco,setup_slack_ns,0.037585
soroti_eco,synth_cells,113575
soroti_eco,timed_endpoints,211576
soroti_eco,wire_length_um,9.55829e+06
