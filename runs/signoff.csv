name,figure,value
kwdr,bench_cycles_per_tile,2048
kwdr,cell_area_um2,1.23713e+06
kwdr,core_area_um2,5.624e+06
kwdr,die_area_um2,5.65157e+06
kwdr,excepted_endpoints,3836
kwdr,exceptions,16
kwdr,hold_slack_ns,0.00231
kwdr,max_delays_ns,8.474
kwdr,period_ns,8.474
kwdr,power_mw,128.113
kwdr,setup_slack_ns,0.193111
kwdr,synth_cells,110297
kwdr,timed_endpoints,41162
kwdr,wire_length_um,5.53919e+06
kwdr_eco,bench_cycles_per_tile,2048
kwdr_eco,cell_area_um2,1.23846e+06
kwdr_eco,core_area_um2,5.624e+06
kwdr_eco,die_area_um2,5.65157e+06
kwdr_eco,eco_cells,108
kwdr_eco,excepted_endpoints,3836
kwdr_eco,exceptions,16
kwdr_eco,hold_slack_ns,0.019867
kwdr_eco,max_delays_ns,8.474
kwdr_eco,period_ns,8.474
kwdr_eco,power_mw,128.143
kwdr_eco,setup_slack_ns,0.183776
kwdr_eco,synth_cells,110369
kwdr_eco,timed_endpoints,41170
kwdr_eco,wire_length_um,5.54329e+06
