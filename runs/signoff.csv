name,figure,value
rsch,bench_free_to_act_cycles,9
rsch,bench_read_gbps,28.803
rsch,cell_area_um2,7970.11
rsch,core_area_um2,28868.9
rsch,die_area_um2,29628.4
rsch,excepted_endpoints,188
rsch,exceptions,20
rsch,hold_slack_ns,0.009202
rsch,max_delays_ns,11.111
rsch,period_ns,1.111
rsch,power_mw,91.8746
rsch,setup_slack_ns,0.046018
rsch,synth_cells,53181
rsch,timed_endpoints,30766
rsch,wire_length_um,509394
rsch_1g,bench_free_to_act_cycles,9
rsch_1g,bench_pause_one_read_gbps,32
rsch_1g,bench_pause_several_read_gbps,32
rsch_1g,bench_read_gbps,32
rsch_1g,cell_area_um2,8193.36
rsch_1g,core_area_um2,28868.9
rsch_1g,die_area_um2,29628.4
rsch_1g,excepted_endpoints,188
rsch_1g,exceptions,20
rsch_1g,hold_slack_ns,0.008502
rsch_1g,max_delays_ns,11
rsch_1g,period_ns,1
rsch_1g,power_mw,102.009
rsch_1g,setup_slack_ns,0.040933
rsch_1g,synth_cells,53763
rsch_1g,timed_endpoints,30958
rsch_1g,wire_length_um,517466
rsch_1g_a1,bench_free_to_act_cycles,9
rsch_1g_a1,bench_pause_one_read_gbps,32
rsch_1g_a1,bench_pause_several_read_gbps,32
rsch_1g_a1,bench_read_gbps,32
rsch_1g_a1,cell_area_um2,8193.36
rsch_1g_a1,core_area_um2,28868.9
rsch_1g_a1,die_area_um2,29628.4
rsch_1g_a1,excepted_endpoints,188
rsch_1g_a1,exceptions,20
rsch_1g_a1,hold_slack_ns,0.008645
rsch_1g_a1,max_delays_ns,11
rsch_1g_a1,period_ns,1
rsch_1g_a1,power_mw,102.01
rsch_1g_a1,setup_slack_ns,0.040933
rsch_1g_a1,synth_cells,53437
rsch_1g_a1,timed_endpoints,30958
rsch_1g_a1,wire_length_um,518024
rsch_compact,bench_free_to_act_cycles,9
rsch_compact,bench_pause_one_read_gbps,28.803
rsch_compact,bench_pause_several_read_gbps,28.803
rsch_compact,bench_read_gbps,28.803
rsch_compact,cell_area_um2,8249
rsch_compact,core_area_um2,24480.1
rsch_compact,die_area_um2,25179.8
rsch_compact,excepted_endpoints,188
rsch_compact,exceptions,20
rsch_compact,hold_slack_ns,0.012046
rsch_compact,max_delays_ns,11.111
rsch_compact,period_ns,1.111
rsch_compact,power_mw,92.2545
rsch_compact,setup_slack_ns,0.039413
rsch_compact,synth_cells,54073
rsch_compact,timed_endpoints,30958
rsch_compact,wire_length_um,538532
rsch_lp,bench_free_to_act_cycles,9
rsch_lp,bench_pause_one_read_gbps,28.803
rsch_lp,bench_pause_several_read_gbps,28.803
rsch_lp,bench_read_gbps,28.803
rsch_lp,cell_area_um2,8316.14
rsch_lp,cell_power_mw,6.0101
rsch_lp,core_area_um2,24480.1
rsch_lp,die_area_um2,25179.8
rsch_lp,excepted_endpoints,188
rsch_lp,exceptions,20
rsch_lp,hold_slack_ns,0.012142
rsch_lp,max_delays_ns,11.111
rsch_lp,period_ns,1.111
rsch_lp,power_mw,90.5925
rsch_lp,setup_slack_ns,0.056352
rsch_lp,synth_cells,53819
rsch_lp,timed_endpoints,31392
rsch_lp,wire_length_um,518801
rsch_pause,bench_free_to_act_cycles,9
rsch_pause,bench_pause_one_read_gbps,28.803
rsch_pause,bench_pause_several_read_gbps,28.803
rsch_pause,bench_read_gbps,28.803
rsch_pause,cell_area_um2,8036
rsch_pause,core_area_um2,28868.9
rsch_pause,die_area_um2,29628.4
rsch_pause,excepted_endpoints,188
rsch_pause,exceptions,20
rsch_pause,hold_slack_ns,0.008922
rsch_pause,max_delays_ns,11.111
rsch_pause,period_ns,1.111
rsch_pause,power_mw,92.0383
rsch_pause,setup_slack_ns,0.030032
rsch_pause,synth_cells,54073
rsch_pause,timed_endpoints,30958
rsch_pause,wire_length_um,506537
