name,figure,value
dsc,bench_throughput_pct,98.3
dsc,cell_area_um2,14258.9
dsc,core_area_um2,40286.9
dsc,die_area_um2,42065.5
dsc,excepted_endpoints,0
dsc,exceptions,2
dsc,hold_slack_ns,-0.004163
dsc,period_ns,0.909
dsc,power_mw,88.6896
dsc,setup_slack_ns,0.019864
dsc,synth_cells,111588
dsc,timed_endpoints,46472
dsc,wire_length_um,546943
