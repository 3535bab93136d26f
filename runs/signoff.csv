name,figure,value
dunmore_rpt,bench_ack_turnaround_cycles,5
dunmore_rpt,bench_forward_gbps,7.6803
dunmore_rpt,bench_resend_start_cycles,8
dunmore_rpt,cell_area_um2,706836
dunmore_rpt,core_area_um2,2.80919e+06
dunmore_rpt,die_area_um2,2.88379e+06
dunmore_rpt,excepted_endpoints,44786
dunmore_rpt,exceptions,39
dunmore_rpt,hold_slack_ns,0.080976
dunmore_rpt,max_delays_ns,8.333
dunmore_rpt,period_ns,8.333
dunmore_rpt,power_mw,53.2191
dunmore_rpt,setup_slack_ns,0.667789
dunmore_rpt,synth_cells,27679
dunmore_rpt,timed_endpoints,68587
dunmore_rpt,wire_length_um,2.50665e+06
dunmore_rpt_135,bench_ack_turnaround_cycles,5
dunmore_rpt_135,bench_forward_gbps,8.6405
dunmore_rpt_135,bench_resend_start_cycles,8
dunmore_rpt_135,cell_area_um2,709450
dunmore_rpt_135,core_area_um2,2.80919e+06
dunmore_rpt_135,die_area_um2,2.88379e+06
dunmore_rpt_135,excepted_endpoints,44784
dunmore_rpt_135,exceptions,39
dunmore_rpt_135,hold_slack_ns,0.09901
dunmore_rpt_135,max_delays_ns,7.407
dunmore_rpt_135,period_ns,7.407
dunmore_rpt_135,power_mw,58.798
dunmore_rpt_135,setup_slack_ns,0.133927
dunmore_rpt_135,synth_cells,27639
dunmore_rpt_135,timed_endpoints,68586
dunmore_rpt_135,wire_length_um,2.42847e+06
dunmore_rpt_compact,bench_ack_turnaround_cycles,5
dunmore_rpt_compact,bench_forward_gbps,7.6803
dunmore_rpt_compact,bench_resend_start_cycles,8
dunmore_rpt_compact,cell_area_um2,702953
dunmore_rpt_compact,core_area_um2,2.29195e+06
dunmore_rpt_compact,die_area_um2,2.35938e+06
dunmore_rpt_compact,excepted_endpoints,44782
dunmore_rpt_compact,exceptions,39
dunmore_rpt_compact,hold_slack_ns,0.10057
dunmore_rpt_compact,max_delays_ns,8.333
dunmore_rpt_compact,period_ns,8.333
dunmore_rpt_compact,power_mw,52.821
dunmore_rpt_compact,setup_slack_ns,0.687999
dunmore_rpt_compact,synth_cells,27679
dunmore_rpt_compact,timed_endpoints,68585
dunmore_rpt_compact,wire_length_um,2.39478e+06
dunmore_rpt_eco1,bench_ack_turnaround_cycles,5
dunmore_rpt_eco1,bench_forward_gbps,7.6803
dunmore_rpt_eco1,bench_resend_start_cycles,8
dunmore_rpt_eco1,cell_area_um2,711292
dunmore_rpt_eco1,core_area_um2,2.80919e+06
dunmore_rpt_eco1,die_area_um2,2.88379e+06
dunmore_rpt_eco1,excepted_endpoints,44970
dunmore_rpt_eco1,exceptions,39
dunmore_rpt_eco1,hold_slack_ns,0.075919
dunmore_rpt_eco1,max_delays_ns,8.333
dunmore_rpt_eco1,period_ns,8.333
dunmore_rpt_eco1,power_mw,53.3429
dunmore_rpt_eco1,setup_slack_ns,0.669461
dunmore_rpt_eco1,synth_cells,27852
dunmore_rpt_eco1,timed_endpoints,68807
dunmore_rpt_eco1,wire_length_um,2.53518e+06
