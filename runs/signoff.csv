name,figure,value
fbist,bench_compare_bits_per_cycle,512
fbist,bench_cycles,8192
fbist,bench_mbist_end_ns,276366
fbist,bench_mbist_start_ns,232896
fbist,bench_program_end_ns,46800.8
fbist,bench_program_start_ns,46244.4
fbist,bench_shift_end_ns,293277
fbist,bench_shift_start_ns,173297
fbist,bench_workload_end_ns,77059.4
fbist,bench_workload_start_ns,5795.22
fbist,cell_area_um2,739029
fbist,compare_gbps,58.8844
fbist,core_area_um2,3.5546e+06
fbist,die_area_um2,3.63927e+06
fbist,excepted_endpoints,16
fbist,exceptions,8
fbist,hold_slack_ns,0.041195
fbist,max_delays_ns,26.085
fbist,period_ns,8.695
fbist,power_mw,61.712
fbist,setup_slack_ns,1.35216
fbist,synth_cells,25572
fbist,timed_endpoints,36802
fbist,wire_length_um,3.45519e+06
fbist-stop_on_fail,bench_compare_bits_per_cycle,512
fbist-stop_on_fail,bench_cycles,8192
fbist-stop_on_fail,bench_mbist_end_ns,276366
fbist-stop_on_fail,bench_mbist_start_ns,232896
fbist-stop_on_fail,bench_program_end_ns,46800.8
fbist-stop_on_fail,bench_program_start_ns,46244.4
fbist-stop_on_fail,bench_shift_end_ns,293277
fbist-stop_on_fail,bench_shift_start_ns,173297
fbist-stop_on_fail,bench_workload_end_ns,77059.4
fbist-stop_on_fail,bench_workload_start_ns,5795.22
fbist-stop_on_fail,cell_area_um2,739669
fbist-stop_on_fail,compare_gbps,58.8844
fbist-stop_on_fail,core_area_um2,3.5546e+06
fbist-stop_on_fail,die_area_um2,3.63927e+06
fbist-stop_on_fail,excepted_endpoints,16
fbist-stop_on_fail,exceptions,8
fbist-stop_on_fail,hold_slack_ns,0.041534
fbist-stop_on_fail,max_delays_ns,26.085
fbist-stop_on_fail,period_ns,8.695
fbist-stop_on_fail,power_mw,61.7342
fbist-stop_on_fail,setup_slack_ns,1.35312
fbist-stop_on_fail,synth_cells,25663
fbist-stop_on_fail,timed_endpoints,36817
fbist-stop_on_fail,wire_length_um,3.46833e+06
