name,figure,value
rbf_slice,bench_clocks_per_sample,4
rbf_slice,cell_area_um2,830164
rbf_slice,core_area_um2,2.54062e+06
rbf_slice,die_area_um2,2.60628e+06
rbf_slice,excepted_endpoints,5591
rbf_slice,exceptions,14
rbf_slice,hold_slack_ns,0.066038
rbf_slice,max_delays_ns,48.333
rbf_slice,period_ns,8.333
rbf_slice,power_mw,71.9985
rbf_slice,setup_slack_ns,1.47041
rbf_slice,synth_cells,31177
rbf_slice,timed_endpoints,32982
rbf_slice,wire_length_um,2.3693e+06
rbf_slice_eco1,bench_clocks_per_sample,4
rbf_slice_eco1,cell_area_um2,832657
rbf_slice_eco1,core_area_um2,2.54062e+06
rbf_slice_eco1,die_area_um2,2.60628e+06
rbf_slice_eco1,eco_instances,210
rbf_slice_eco1,excepted_endpoints,5591
rbf_slice_eco1,exceptions,14
rbf_slice_eco1,hold_slack_ns,0.061409
rbf_slice_eco1,max_delays_ns,48.333
rbf_slice_eco1,period_ns,8.333
rbf_slice_eco1,power_mw,72.0818
rbf_slice_eco1,setup_slack_ns,1.47571
rbf_slice_eco1,synth_cells,31481
rbf_slice_eco1,timed_endpoints,32982
rbf_slice_eco1,wire_length_um,2.37856e+06
rbf_slice_eco2,bench_clocks_per_sample,4
rbf_slice_eco2,cell_area_um2,830583
rbf_slice_eco2,core_area_um2,2.54062e+06
rbf_slice_eco2,die_area_um2,2.60628e+06
rbf_slice_eco2,eco_instances,30
rbf_slice_eco2,excepted_endpoints,5595
rbf_slice_eco2,exceptions,14
rbf_slice_eco2,hold_slack_ns,0.070127
rbf_slice_eco2,max_delays_ns,48.333
rbf_slice_eco2,period_ns,8.333
rbf_slice_eco2,power_mw,72.0343
rbf_slice_eco2,setup_slack_ns,1.23491
rbf_slice_eco2,synth_cells,31229
rbf_slice_eco2,timed_endpoints,32994
rbf_slice_eco2,wire_length_um,2.37481e+06
