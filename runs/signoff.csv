name,figure,value
dsc,bench_throughput_pct,98.5
dsc,cell_area_um2,13314.5
dsc,core_area_um2,40286.9
dsc,die_area_um2,42065.5
dsc,excepted_endpoints,0
dsc,exceptions,1
dsc,hold_slack_ns,0.013876
dsc,period_ns,0.909
dsc,power_mw,77.6196
dsc,setup_slack_ns,0.016103
dsc,synth_cells,99219
dsc,timed_endpoints,58086
dsc,wire_length_um,552295
dsc_vt,bench_throughput_pct,98.5
dsc_vt,cell_area_um2,13314.5
dsc_vt,core_area_um2,40286.9
dsc_vt,die_area_um2,42065.5
dsc_vt,excepted_endpoints,0
dsc_vt,exceptions,1
dsc_vt,hold_slack_ns,0.013876
dsc_vt,period_ns,0.909
dsc_vt,power_mw,76.9135
dsc_vt,setup_slack_ns,0.009987
dsc_vt,synth_cells,99219
dsc_vt,timed_endpoints,58086
dsc_vt,wire_length_um,552295
