name,figure,value
rsch,bench_free_to_act_cycles,9
rsch,bench_read_gbps,28.803
rsch,cell_area_um2,7918.98
rsch,core_area_um2,28868.9
rsch,die_area_um2,29628.4
rsch,excepted_endpoints,188
rsch,exceptions,20
rsch,hold_slack_ns,0.009364
rsch,max_delays_ns,11.111
rsch,period_ns,1.111
rsch,power_mw,91.8998
rsch,setup_slack_ns,0.051349
rsch,synth_cells,53181
rsch,timed_endpoints,30766
rsch,wire_length_um,506561
rsch_1g,bench_free_to_act_cycles,9
rsch_1g,bench_pause_one_read_gbps,32
rsch_1g,bench_pause_several_read_gbps,32
rsch_1g,bench_read_gbps,32
rsch_1g,cell_area_um2,8207.91
rsch_1g,core_area_um2,28868.9
rsch_1g,die_area_um2,29628.4
rsch_1g,excepted_endpoints,188
rsch_1g,exceptions,20
rsch_1g,hold_slack_ns,0.009983
rsch_1g,max_delays_ns,11
rsch_1g,period_ns,1
rsch_1g,power_mw,102.351
rsch_1g,setup_slack_ns,0.031633
rsch_1g,synth_cells,53763
rsch_1g,timed_endpoints,30958
rsch_1g,wire_length_um,512619
rsch_1g_a1,bench_free_to_act_cycles,9
rsch_1g_a1,bench_pause_one_read_gbps,32
rsch_1g_a1,bench_pause_several_read_gbps,32
rsch_1g_a1,bench_read_gbps,32
rsch_1g_a1,cell_area_um2,8207.91
rsch_1g_a1,core_area_um2,28868.9
rsch_1g_a1,die_area_um2,29628.4
rsch_1g_a1,excepted_endpoints,188
rsch_1g_a1,exceptions,20
rsch_1g_a1,hold_slack_ns,0.009983
rsch_1g_a1,max_delays_ns,11
rsch_1g_a1,period_ns,1
rsch_1g_a1,power_mw,102.352
rsch_1g_a1,setup_slack_ns,0.031633
rsch_1g_a1,synth_cells,53437
rsch_1g_a1,timed_endpoints,30958
rsch_1g_a1,wire_length_um,513147
rsch_compact,bench_free_to_act_cycles,9
rsch_compact,bench_pause_one_read_gbps,28.803
rsch_compact,bench_pause_several_read_gbps,28.803
rsch_compact,bench_read_gbps,28.803
rsch_compact,cell_area_um2,8194.69
rsch_compact,core_area_um2,24480.1
rsch_compact,die_area_um2,25179.8
rsch_compact,excepted_endpoints,188
rsch_compact,exceptions,20
rsch_compact,hold_slack_ns,0.012396
rsch_compact,max_delays_ns,11.111
rsch_compact,period_ns,1.111
rsch_compact,power_mw,92.1871
rsch_compact,setup_slack_ns,0.030675
rsch_compact,synth_cells,54073
rsch_compact,timed_endpoints,30958
rsch_compact,wire_length_um,514207
rsch_lp,bench_free_to_act_cycles,9
rsch_lp,bench_pause_one_read_gbps,28.803
rsch_lp,bench_pause_several_read_gbps,28.803
rsch_lp,bench_read_gbps,28.803
rsch_lp,cell_area_um2,8293.8
rsch_lp,cell_power_mw,5.88972
rsch_lp,core_area_um2,24480.1
rsch_lp,die_area_um2,25179.8
rsch_lp,excepted_endpoints,188
rsch_lp,exceptions,20
rsch_lp,hold_slack_ns,0.012865
rsch_lp,max_delays_ns,11.111
rsch_lp,period_ns,1.111
rsch_lp,power_mw,90.4726
rsch_lp,setup_slack_ns,0.051684
rsch_lp,synth_cells,53819
rsch_lp,timed_endpoints,31392
rsch_lp,wire_length_um,516338
rsch_pause,bench_free_to_act_cycles,9
rsch_pause,bench_pause_one_read_gbps,28.803
rsch_pause,bench_pause_several_read_gbps,28.803
rsch_pause,bench_read_gbps,28.803
rsch_pause,cell_area_um2,7937.28
rsch_pause,core_area_um2,28868.9
rsch_pause,die_area_um2,29628.4
rsch_pause,excepted_endpoints,188
rsch_pause,exceptions,20
rsch_pause,hold_slack_ns,0.009146
rsch_pause,max_delays_ns,11.111
rsch_pause,period_ns,1.111
rsch_pause,power_mw,91.6909
rsch_pause,setup_slack_ns,0.034209
rsch_pause,synth_cells,54073
rsch_pause,timed_endpoints,30958
rsch_pause,wire_length_um,506289
