name,figure,value
rbf_slice,bench_clocks_per_sample,4
rbf_slice,cell_area_um2,784733
rbf_slice,core_area_um2,2.54062e+06
rbf_slice,die_area_um2,2.60628e+06
rbf_slice,excepted_endpoints,5603
rbf_slice,exceptions,14
rbf_slice,hold_slack_ns,0.019778
rbf_slice,max_delays_ns,48.333
rbf_slice,period_ns,8.333
rbf_slice,power_mw,60.484
rbf_slice,setup_slack_ns,1.51159
rbf_slice,synth_cells,28649
rbf_slice,timed_endpoints,33174
rbf_slice,wire_length_um,2.42948e+06
rbf_slice_eco1,bench_clocks_per_sample,4
rbf_slice_eco1,cell_area_um2,787814
rbf_slice_eco1,core_area_um2,2.54062e+06
rbf_slice_eco1,die_area_um2,2.60628e+06
rbf_slice_eco1,eco_instances,249
rbf_slice_eco1,excepted_endpoints,5605
rbf_slice_eco1,exceptions,14
rbf_slice_eco1,hold_slack_ns,0.033518
rbf_slice_eco1,max_delays_ns,48.333
rbf_slice_eco1,period_ns,8.333
rbf_slice_eco1,power_mw,60.5578
rbf_slice_eco1,setup_slack_ns,1.27913
rbf_slice_eco1,synth_cells,28853
rbf_slice_eco1,timed_endpoints,33175
rbf_slice_eco1,wire_length_um,2.43876e+06
rbf_slice_eco2,bench_clocks_per_sample,4
rbf_slice_eco2,cell_area_um2,785143
rbf_slice_eco2,core_area_um2,2.54062e+06
rbf_slice_eco2,die_area_um2,2.60628e+06
rbf_slice_eco2,eco_instances,27
rbf_slice_eco2,excepted_endpoints,5607
rbf_slice_eco2,exceptions,14
rbf_slice_eco2,hold_slack_ns,0.020254
rbf_slice_eco2,max_delays_ns,48.333
rbf_slice_eco2,period_ns,8.333
rbf_slice_eco2,power_mw,60.5129
rbf_slice_eco2,setup_slack_ns,1.01527
rbf_slice_eco2,synth_cells,28648
rbf_slice_eco2,timed_endpoints,33186
rbf_slice_eco2,wire_length_um,2.43614e+06
