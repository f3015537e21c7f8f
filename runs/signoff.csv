name,figure,value
rbf_slice,bench_clocks_per_sample,4
rbf_slice,cell_area_um2,779002
rbf_slice,core_area_um2,2.54062e+06
rbf_slice,die_area_um2,2.60628e+06
rbf_slice,excepted_endpoints,5529
rbf_slice,exceptions,14
rbf_slice,hold_slack_ns,0.03936
rbf_slice,max_delays_ns,48.333
rbf_slice,period_ns,8.333
rbf_slice,power_mw,58.9242
rbf_slice,setup_slack_ns,1.34662
rbf_slice,synth_cells,28664
rbf_slice,timed_endpoints,33135
rbf_slice,wire_length_um,2.35863e+06
rbf_slice_eco1,bench_clocks_per_sample,4
rbf_slice_eco1,cell_area_um2,781852
rbf_slice_eco1,core_area_um2,2.54062e+06
rbf_slice_eco1,die_area_um2,2.60628e+06
rbf_slice_eco1,eco_instances,232
rbf_slice_eco1,excepted_endpoints,5529
rbf_slice_eco1,exceptions,14
rbf_slice_eco1,hold_slack_ns,0.048366
rbf_slice_eco1,max_delays_ns,48.333
rbf_slice_eco1,period_ns,8.333
rbf_slice_eco1,power_mw,58.9776
rbf_slice_eco1,setup_slack_ns,1.33868
rbf_slice_eco1,synth_cells,28843
rbf_slice_eco1,timed_endpoints,33135
rbf_slice_eco1,wire_length_um,2.36773e+06
rbf_slice_eco2,bench_clocks_per_sample,4
rbf_slice_eco2,cell_area_um2,779452
rbf_slice_eco2,core_area_um2,2.54062e+06
rbf_slice_eco2,die_area_um2,2.60628e+06
rbf_slice_eco2,eco_instances,28
rbf_slice_eco2,excepted_endpoints,5533
rbf_slice_eco2,exceptions,14
rbf_slice_eco2,hold_slack_ns,0.04369
rbf_slice_eco2,max_delays_ns,48.333
rbf_slice_eco2,period_ns,8.333
rbf_slice_eco2,power_mw,58.9611
rbf_slice_eco2,setup_slack_ns,0.874051
rbf_slice_eco2,synth_cells,28573
rbf_slice_eco2,timed_endpoints,33147
rbf_slice_eco2,wire_length_um,2.36459e+06
