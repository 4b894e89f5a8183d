name,figure,value
rfc,bench_fragment_cycles,642
rfc,bench_idle_end_ns,7038.1
rfc,bench_idle_start_ns,2323.1
rfc,bench_lanes,4
rfc,bench_report_cycles,373
rfc,bench_workload_end_ns,6141.3
rfc,bench_workload_start_ns,412.6
rfc,cell_area_um2,10503.4
rfc,core_area_um2,37548.1
rfc,die_area_um2,38463.4
rfc,excepted_endpoints,304
rfc,exceptions,10
rfc,fragment_cycles_at_four_lanes,642
rfc,hold_slack_ns,0.010169
rfc,max_delays_ns,0.943
rfc,period_ns,0.943
rfc,power_mw,54.0698
rfc,report_cycles_at_four_lanes,559
rfc,setup_slack_ns,0.021078
rfc,synth_cells,60836
rfc,timed_endpoints,49640
rfc,wire_length_um,429986
