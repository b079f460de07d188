name,figure,value
kwdr,bench_cycles_per_tile,2048
kwdr,cell_area_um2,1.26403e+06
kwdr,core_area_um2,5.94941e+06
kwdr,die_area_um2,5.94941e+06
kwdr,excepted_endpoints,3812
kwdr,exceptions,16
kwdr,hold_slack_ns,0.01651
kwdr,max_delays_ns,8.474
kwdr,period_ns,8.474
kwdr,power_mw,154.597
kwdr,setup_slack_ns,0.016184
kwdr,synth_cells,121638
kwdr,timed_endpoints,41050
kwdr,wire_length_um,5.97319e+06
kwdr_eco,bench_cycles_per_tile,2048
kwdr_eco,cell_area_um2,1.26459e+06
kwdr_eco,core_area_um2,5.94941e+06
kwdr_eco,die_area_um2,5.94941e+06
kwdr_eco,eco_cells,64
kwdr_eco,excepted_endpoints,3812
kwdr_eco,exceptions,16
kwdr_eco,hold_slack_ns,0.016619
kwdr_eco,max_delays_ns,8.474
kwdr_eco,period_ns,8.474
kwdr_eco,power_mw,154.606
kwdr_eco,setup_slack_ns,0.018402
kwdr_eco,synth_cells,121277
kwdr_eco,timed_endpoints,41058
kwdr_eco,wire_length_um,5.97756e+06
