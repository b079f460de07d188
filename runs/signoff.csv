name,figure,value
kwdr,bench_cycles_per_tile,2048
kwdr,cell_area_um2,1.22801e+06
kwdr,core_area_um2,5.624e+06
kwdr,die_area_um2,5.65157e+06
kwdr,excepted_endpoints,3816
kwdr,exceptions,16
kwdr,hold_slack_ns,0.009135
kwdr,max_delays_ns,8.474
kwdr,period_ns,8.474
kwdr,power_mw,127.679
kwdr,setup_slack_ns,0.163574
kwdr,synth_cells,110297
kwdr,timed_endpoints,41152
kwdr,wire_length_um,5.49369e+06
kwdr_eco,bench_cycles_per_tile,2048
kwdr_eco,cell_area_um2,1.22856e+06
kwdr_eco,core_area_um2,5.624e+06
kwdr_eco,die_area_um2,5.65157e+06
kwdr_eco,eco_cells,60
kwdr_eco,excepted_endpoints,3816
kwdr_eco,exceptions,16
kwdr_eco,hold_slack_ns,0.014709
kwdr_eco,max_delays_ns,8.474
kwdr_eco,period_ns,8.474
kwdr_eco,power_mw,127.683
kwdr_eco,setup_slack_ns,0.159019
kwdr_eco,synth_cells,110369
kwdr_eco,timed_endpoints,41160
kwdr_eco,wire_length_um,5.49789e+06
