name,figure,value
dsc,bench_throughput_pct,98.3
dsc,cell_area_um2,13300.9
dsc,core_area_um2,40286.9
dsc,die_area_um2,42065.5
dsc,excepted_endpoints,0
dsc,exceptions,2
dsc,hold_slack_ns,0.013491
dsc,period_ns,0.909
dsc,power_mw,77.974
dsc,setup_slack_ns,0.013195
dsc,synth_cells,99627
dsc,timed_endpoints,46760
dsc,wire_length_um,551664
dsc_vt,bench_throughput_pct,98.3
dsc_vt,cell_area_um2,13300.9
dsc_vt,core_area_um2,40286.9
dsc_vt,die_area_um2,42065.5
dsc_vt,excepted_endpoints,0
dsc_vt,exceptions,2
dsc_vt,hold_slack_ns,0.013491
dsc_vt,period_ns,0.909
dsc_vt,power_mw,76.9437
dsc_vt,setup_slack_ns,0.010285
dsc_vt,synth_cells,99627
dsc_vt,timed_endpoints,46760
dsc_vt,wire_length_um,551664
