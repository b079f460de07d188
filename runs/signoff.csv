name,figure,value
kwdr,bench_cycles_per_tile,2048
kwdr,cell_area_um2,1.2347e+06
kwdr,core_area_um2,5.85318e+06
kwdr,die_area_um2,5.88131e+06
kwdr,excepted_endpoints,3812
kwdr,exceptions,16
kwdr,hold_slack_ns,0.021739
kwdr,max_delays_ns,8.474
kwdr,period_ns,8.474
kwdr,power_mw,129.364
kwdr,setup_slack_ns,0.095065
kwdr,synth_cells,110297
kwdr,timed_endpoints,41150
kwdr,wire_length_um,5.83022e+06
kwdr_eco,bench_cycles_per_tile,2048
kwdr_eco,cell_area_um2,1.23526e+06
kwdr_eco,core_area_um2,5.85318e+06
kwdr_eco,die_area_um2,5.88131e+06
kwdr_eco,eco_cells,60
kwdr_eco,excepted_endpoints,3812
kwdr_eco,exceptions,16
kwdr_eco,hold_slack_ns,0.021739
kwdr_eco,max_delays_ns,8.474
kwdr_eco,period_ns,8.474
kwdr_eco,power_mw,129.374
kwdr_eco,setup_slack_ns,0.095065
kwdr_eco,synth_cells,110369
kwdr_eco,timed_endpoints,41158
kwdr_eco,wire_length_um,5.83519e+06
