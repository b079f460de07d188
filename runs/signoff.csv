name,figure,value
kwdr,bench_cycles_per_tile,2048
kwdr,cell_area_um2,1.2824e+06
kwdr,core_area_um2,5.94941e+06
kwdr,die_area_um2,5.94941e+06
kwdr,excepted_endpoints,3808
kwdr,exceptions,16
kwdr,hold_slack_ns,-0.006205
kwdr,max_delays_ns,8.474
kwdr,period_ns,8.474
kwdr,power_mw,157.759
kwdr,setup_slack_ns,-2.50136
kwdr,synth_cells,121642
kwdr,timed_endpoints,41064
kwdr,wire_length_um,6.03009e+06
