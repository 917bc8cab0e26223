name,figure,value
soroti,bench_bd_latency_cycles,6
soroti,bench_underruns,0
soroti,cell_area_um2,2.53199e+06
soroti,core_area_um2,5.10294e+06
soroti,die_area_um2,8.95206e+06
soroti,excepted_endpoints,41024
soroti,exceptions,31
soroti,hold_slack_ns,0.028752
soroti,max_delays_ns,38.695
soroti,multicycles,29
soroti,period_ns,8.695
soroti,power_mw,106.252
soroti,setup_slack_ns,0.030751
soroti,synth_cells,189891
soroti,timed_endpoints,190929
soroti,wire_length_um,8.61471e+06
