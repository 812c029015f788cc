name,figure,value
fbist,bench_compare_bits_per_cycle,512
fbist,bench_cycles,8192
fbist,bench_mbist_end_ns,276279
fbist,bench_mbist_start_ns,232809
fbist,bench_program_end_ns,46800.8
fbist,bench_program_start_ns,46244.4
fbist,bench_shift_end_ns,293277
fbist,bench_shift_start_ns,173297
fbist,bench_workload_end_ns,77059.4
fbist,bench_workload_start_ns,5795.22
fbist,cell_area_um2,734765
fbist,compare_gbps,58.8844
fbist,core_area_um2,3.5546e+06
fbist,die_area_um2,3.63927e+06
fbist,excepted_endpoints,14
fbist,exceptions,8
fbist,hold_slack_ns,0.011382
fbist,max_delays_ns,26.085
fbist,period_ns,8.695
fbist,power_mw,58.5394
fbist,setup_slack_ns,1.76032
fbist,synth_cells,25585
fbist,timed_endpoints,37275
fbist,wire_length_um,3.44223e+06
fbist-130,bench_compare_bits_per_cycle,512
fbist-130,bench_cycles,8192
fbist-130,bench_mbist_end_ns,276279
fbist-130,bench_mbist_start_ns,232809
fbist-130,bench_program_end_ns,46800.8
fbist-130,bench_program_start_ns,46244.4
fbist-130,bench_shift_end_ns,293277
fbist-130,bench_shift_start_ns,173297
fbist-130,bench_workload_end_ns,77059.4
fbist-130,bench_workload_start_ns,5795.22
fbist-130,cell_area_um2,734765
fbist-130,compare_gbps,66.5627
fbist-130,core_area_um2,3.5546e+06
fbist-130,die_area_um2,3.63927e+06
fbist-130,excepted_endpoints,14
fbist-130,exceptions,8
fbist-130,hold_slack_ns,0.011382
fbist-130,max_delays_ns,23.076
fbist-130,period_ns,7.692
fbist-130,power_mw,66.1712
fbist-130,setup_slack_ns,0.757322
fbist-130,synth_cells,25585
fbist-130,timed_endpoints,37275
fbist-130,wire_length_um,3.44223e+06
fbist-elements,bench_compare_bits_per_cycle,512
fbist-elements,bench_cycles,8192
fbist-elements,bench_mbist_end_ns,276366
fbist-elements,bench_mbist_start_ns,232896
fbist-elements,bench_program_end_ns,46800.8
fbist-elements,bench_program_start_ns,46244.4
fbist-elements,bench_shift_end_ns,293277
fbist-elements,bench_shift_start_ns,173297
fbist-elements,bench_workload_end_ns,77059.4
fbist-elements,bench_workload_start_ns,5795.22
fbist-elements,cell_area_um2,729342
fbist-elements,compare_gbps,58.8844
fbist-elements,core_area_um2,3.5546e+06
fbist-elements,die_area_um2,3.63927e+06
fbist-elements,excepted_endpoints,12
fbist-elements,exceptions,8
fbist-elements,hold_slack_ns,0.010335
fbist-elements,max_delays_ns,26.085
fbist-elements,period_ns,8.695
fbist-elements,power_mw,63.8973
fbist-elements,setup_slack_ns,1.43089
fbist-elements,synth_cells,25425
fbist-elements,timed_endpoints,36959
fbist-elements,wire_length_um,3.3977e+06
fbist-elements-130,bench_compare_bits_per_cycle,512
fbist-elements-130,bench_cycles,8192
fbist-elements-130,bench_mbist_end_ns,276366
fbist-elements-130,bench_mbist_start_ns,232896
fbist-elements-130,bench_program_end_ns,46800.8
fbist-elements-130,bench_program_start_ns,46244.4
fbist-elements-130,bench_shift_end_ns,293277
fbist-elements-130,bench_shift_start_ns,173297
fbist-elements-130,bench_workload_end_ns,77059.4
fbist-elements-130,bench_workload_start_ns,5795.22
fbist-elements-130,cell_area_um2,729342
fbist-elements-130,compare_gbps,66.5627
fbist-elements-130,core_area_um2,3.5546e+06
fbist-elements-130,die_area_um2,3.63927e+06
fbist-elements-130,excepted_endpoints,12
fbist-elements-130,exceptions,8
fbist-elements-130,hold_slack_ns,0.010335
fbist-elements-130,max_delays_ns,23.076
fbist-elements-130,period_ns,7.692
fbist-elements-130,power_mw,72.2278
fbist-elements-130,setup_slack_ns,0.42789
fbist-elements-130,synth_cells,25425
fbist-elements-130,timed_endpoints,36959
fbist-elements-130,wire_length_um,3.3977e+06
fbist-square,bench_compare_bits_per_cycle,512
fbist-square,bench_cycles,8192
fbist-square,bench_mbist_end_ns,276279
fbist-square,bench_mbist_start_ns,232809
fbist-square,bench_program_end_ns,46800.8
fbist-square,bench_program_start_ns,46244.4
fbist-square,bench_shift_end_ns,293277
fbist-square,bench_shift_start_ns,173297
fbist-square,bench_workload_end_ns,77059.4
fbist-square,bench_workload_start_ns,5795.22
fbist-square,cell_area_um2,738651
fbist-square,compare_gbps,58.8844
fbist-square,core_area_um2,3.56088e+06
fbist-square,die_area_um2,3.64218e+06
fbist-square,excepted_endpoints,14
fbist-square,exceptions,8
fbist-square,hold_slack_ns,0.013343
fbist-square,max_delays_ns,26.085
fbist-square,period_ns,8.695
fbist-square,power_mw,58.1559
fbist-square,setup_slack_ns,1.70505
fbist-square,synth_cells,25585
fbist-square,timed_endpoints,37275
fbist-square,wire_length_um,3.56692e+06
fbist-square-130,bench_compare_bits_per_cycle,512
fbist-square-130,bench_cycles,8192
fbist-square-130,bench_mbist_end_ns,276279
fbist-square-130,bench_mbist_start_ns,232809
fbist-square-130,bench_program_end_ns,46800.8
fbist-square-130,bench_program_start_ns,46244.4
fbist-square-130,bench_shift_end_ns,293277
fbist-square-130,bench_shift_start_ns,173297
fbist-square-130,bench_workload_end_ns,77059.4
fbist-square-130,bench_workload_start_ns,5795.22
fbist-square-130,cell_area_um2,738651
fbist-square-130,compare_gbps,66.5627
fbist-square-130,core_area_um2,3.56088e+06
fbist-square-130,die_area_um2,3.64218e+06
fbist-square-130,excepted_endpoints,14
fbist-square-130,exceptions,8
fbist-square-130,hold_slack_ns,0.013343
fbist-square-130,max_delays_ns,23.076
fbist-square-130,period_ns,7.692
fbist-square-130,power_mw,65.7377
fbist-square-130,setup_slack_ns,0.702055
fbist-square-130,synth_cells,25585
fbist-square-130,timed_endpoints,37275
fbist-square-130,wire_length_um,3.56692e+06
