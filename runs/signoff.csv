name,figure,value
rfc,bench_fragment_cycles,642
rfc,bench_idle_end_ns,7038.1
rfc,bench_idle_start_ns,2323.1
rfc,bench_lanes,4
rfc,bench_report_cycles,373
rfc,bench_workload_end_ns,6141.3
rfc,bench_workload_start_ns,412.6
rfc,cell_area_um2,10664.8
rfc,core_area_um2,37548.1
rfc,die_area_um2,38463.4
rfc,excepted_endpoints,302
rfc,exceptions,10
rfc,fragment_cycles_at_four_lanes,642
rfc,hold_slack_ns,0.010419
rfc,max_delays_ns,0.943
rfc,period_ns,0.943
rfc,power_mw,53.8855
rfc,report_cycles_at_four_lanes,559
rfc,setup_slack_ns,0.02305
rfc,synth_cells,62763
rfc,timed_endpoints,49638
rfc,wire_length_um,441193
rfc_fast,bench_fragment_cycles,642
rfc_fast,bench_idle_end_ns,6312.1
rfc_fast,bench_idle_start_ns,2147.1
rfc_fast,bench_lanes,4
rfc_fast,bench_report_cycles,373
rfc_fast,bench_workload_end_ns,5473.2
rfc_fast,bench_workload_start_ns,412.8
rfc_fast,cell_area_um2,10765.5
rfc_fast,core_area_um2,37548.1
rfc_fast,die_area_um2,38463.4
rfc_fast,excepted_endpoints,302
rfc_fast,exceptions,10
rfc_fast,fragment_cycles_at_four_lanes,642
rfc_fast,hold_slack_ns,0.010763
rfc_fast,max_delays_ns,0.833
rfc_fast,period_ns,0.833
rfc_fast,power_mw,60.9568
rfc_fast,report_cycles_at_four_lanes,559
rfc_fast,setup_slack_ns,0.016206
rfc_fast,synth_cells,63990
rfc_fast,timed_endpoints,49638
rfc_fast,wire_length_um,434634
rfc_lanes2,bench_fragment_cycles,1178
rfc_lanes2,bench_idle_end_ns,7541.6
rfc_lanes2,bench_idle_start_ns,2827.1
rfc_lanes2,bench_lanes,2
rfc_lanes2,bench_report_cycles,909
rfc_lanes2,bench_workload_end_ns,10184.9
rfc_lanes2,bench_workload_start_ns,412.6
rfc_lanes2,cell_area_um2,8884.03
rfc_lanes2,core_area_um2,34407
rfc_lanes2,die_area_um2,35262.5
rfc_lanes2,excepted_endpoints,302
rfc_lanes2,exceptions,10
rfc_lanes2,fragment_cycles_at_two_lanes,1178
rfc_lanes2,hold_slack_ns,0.011669
rfc_lanes2,max_delays_ns,0.943
rfc_lanes2,period_ns,0.943
rfc_lanes2,power_mw,42.105
rfc_lanes2,report_cycles_at_two_lanes,1095
rfc_lanes2,setup_slack_ns,0.030353
rfc_lanes2,synth_cells,51248
rfc_lanes2,timed_endpoints,43404
rfc_lanes2,wire_length_um,417620
rfc_rev2,bench_fragment_cycles,642
rfc_rev2,bench_idle_end_ns,7038.1
rfc_rev2,bench_idle_start_ns,2323.1
rfc_rev2,bench_lanes,4
rfc_rev2,bench_report_cycles,373
rfc_rev2,bench_workload_end_ns,6141.3
rfc_rev2,bench_workload_start_ns,412.6
rfc_rev2,cell_area_um2,10611.3
rfc_rev2,core_area_um2,37548.1
rfc_rev2,die_area_um2,38463.4
rfc_rev2,excepted_endpoints,302
rfc_rev2,exceptions,10
rfc_rev2,fragment_cycles_at_four_lanes,642
rfc_rev2,hold_slack_ns,0.010625
rfc_rev2,max_delays_ns,0.943
rfc_rev2,period_ns,0.943
rfc_rev2,power_mw,53.7717
rfc_rev2,report_cycles_at_four_lanes,559
rfc_rev2,setup_slack_ns,0.029993
rfc_rev2,synth_cells,61867
rfc_rev2,timed_endpoints,49674
rfc_rev2,wire_length_um,425370
