name,figure,value
rsch,bench_free_to_act_cycles,9
rsch,bench_read_gbps,28.803
rsch,cell_area_um2,7998.95
rsch,core_area_um2,28868.9
rsch,die_area_um2,29628.4
rsch,excepted_endpoints,188
rsch,exceptions,20
rsch,hold_slack_ns,0.008785
rsch,max_delays_ns,11.111
rsch,period_ns,1.111
rsch,power_mw,92.1627
rsch,setup_slack_ns,0.093767
rsch,synth_cells,53033
rsch,timed_endpoints,30654
rsch,wire_length_um,534165
rsch_1g,bench_free_to_act_cycles,9
rsch_1g,bench_pause_one_read_gbps,32
rsch_1g,bench_pause_several_read_gbps,32
rsch_1g,bench_read_gbps,32
rsch_1g,cell_area_um2,8086.07
rsch_1g,core_area_um2,28868.9
rsch_1g,die_area_um2,29628.4
rsch_1g,excepted_endpoints,188
rsch_1g,exceptions,20
rsch_1g,hold_slack_ns,0.009375
rsch_1g,max_delays_ns,11
rsch_1g,period_ns,1
rsch_1g,power_mw,102.116
rsch_1g,setup_slack_ns,0.02948
rsch_1g,synth_cells,52749
rsch_1g,timed_endpoints,30846
rsch_1g,wire_length_um,500351
rsch_1g_a1,bench_free_to_act_cycles,9
rsch_1g_a1,bench_pause_one_read_gbps,32
rsch_1g_a1,bench_pause_several_read_gbps,32
rsch_1g_a1,bench_read_gbps,32
rsch_1g_a1,cell_area_um2,8086.07
rsch_1g_a1,core_area_um2,28868.9
rsch_1g_a1,die_area_um2,29628.4
rsch_1g_a1,excepted_endpoints,188
rsch_1g_a1,exceptions,20
rsch_1g_a1,hold_slack_ns,0.009373
rsch_1g_a1,max_delays_ns,11
rsch_1g_a1,period_ns,1
rsch_1g_a1,power_mw,102.118
rsch_1g_a1,setup_slack_ns,0.02948
rsch_1g_a1,synth_cells,53018
rsch_1g_a1,timed_endpoints,30846
rsch_1g_a1,wire_length_um,500896
rsch_compact,bench_free_to_act_cycles,9
rsch_compact,bench_pause_one_read_gbps,28.803
rsch_compact,bench_pause_several_read_gbps,28.803
rsch_compact,bench_read_gbps,28.803
rsch_compact,cell_area_um2,8167.48
rsch_compact,core_area_um2,24480.1
rsch_compact,die_area_um2,25179.8
rsch_compact,excepted_endpoints,188
rsch_compact,exceptions,20
rsch_compact,hold_slack_ns,0.009006
rsch_compact,max_delays_ns,11.111
rsch_compact,period_ns,1.111
rsch_compact,power_mw,92.1995
rsch_compact,setup_slack_ns,0.039455
rsch_compact,synth_cells,53740
rsch_compact,timed_endpoints,30846
rsch_compact,wire_length_um,530900
rsch_lp,bench_free_to_act_cycles,9
rsch_lp,bench_pause_one_read_gbps,28.803
rsch_lp,bench_pause_several_read_gbps,28.803
rsch_lp,bench_read_gbps,28.803
rsch_lp,cell_area_um2,8131.95
rsch_lp,cell_power_mw,5.60045
rsch_lp,core_area_um2,24480.1
rsch_lp,die_area_um2,25179.8
rsch_lp,excepted_endpoints,188
rsch_lp,exceptions,20
rsch_lp,hold_slack_ns,0.005879
rsch_lp,max_delays_ns,11.111
rsch_lp,period_ns,1.111
rsch_lp,power_mw,90.1847
rsch_lp,setup_slack_ns,0.04337
rsch_lp,synth_cells,53890
rsch_lp,timed_endpoints,31278
rsch_lp,wire_length_um,536079
rsch_pause,bench_free_to_act_cycles,9
rsch_pause,bench_pause_one_read_gbps,28.803
rsch_pause,bench_pause_several_read_gbps,28.803
rsch_pause,bench_read_gbps,28.803
rsch_pause,cell_area_um2,8064.84
rsch_pause,core_area_um2,28868.9
rsch_pause,die_area_um2,29628.4
rsch_pause,excepted_endpoints,188
rsch_pause,exceptions,20
rsch_pause,hold_slack_ns,0.008782
rsch_pause,max_delays_ns,11.111
rsch_pause,period_ns,1.111
rsch_pause,power_mw,92.1989
rsch_pause,setup_slack_ns,0.03579
rsch_pause,synth_cells,53740
rsch_pause,timed_endpoints,30846
rsch_pause,wire_length_um,561125
