name,figure,value
kpd_bank,bench_bank_drain_per_cycle,1
kpd_bank,bench_latency_cycles,7
kpd_bank,bench_steady_end_ns,3488
kpd_bank,bench_steady_start_ns,488
kpd_bank,bench_tokens_per_cycle,3.74
kpd_bank,cell_area_um2,3400.09
kpd_bank,core_area_um2,7156.65
kpd_bank,die_area_um2,7553.9
kpd_bank,excepted_endpoints,0
kpd_bank,exceptions,1
kpd_bank,hold_slack_ns,0.00946
kpd_bank,period_ns,1
kpd_bank,power_mw,20.0615
kpd_bank,setup_slack_ns,0.071611
kpd_bank,synth_cells,13799
kpd_bank,timed_endpoints,19108
kpd_bank,wire_length_um,135240
kpd_bank_1100,bench_bank_drain_per_cycle,1
kpd_bank_1100,bench_latency_cycles,7
kpd_bank_1100,bench_steady_end_ns,3174.2
kpd_bank_1100,bench_steady_start_ns,447.2
kpd_bank_1100,bench_tokens_per_cycle,3.81
kpd_bank_1100,cell_area_um2,3341.09
kpd_bank_1100,core_area_um2,7156.65
kpd_bank_1100,die_area_um2,7553.9
kpd_bank_1100,excepted_endpoints,0
kpd_bank_1100,exceptions,1
kpd_bank_1100,hold_slack_ns,0.009557
kpd_bank_1100,period_ns,0.909
kpd_bank_1100,power_mw,21.8726
kpd_bank_1100,setup_slack_ns,0.054697
kpd_bank_1100,synth_cells,13968
kpd_bank_1100,timed_endpoints,19244
kpd_bank_1100,wire_length_um,132888
kpd_bank_compact,bench_bank_drain_per_cycle,1
kpd_bank_compact,bench_latency_cycles,7
kpd_bank_compact,bench_steady_end_ns,3488
kpd_bank_compact,bench_steady_start_ns,488
kpd_bank_compact,bench_tokens_per_cycle,3.74
kpd_bank_compact,cell_area_um2,3527.79
kpd_bank_compact,core_area_um2,5925.63
kpd_bank_compact,die_area_um2,6285.4
kpd_bank_compact,excepted_endpoints,0
kpd_bank_compact,exceptions,1
kpd_bank_compact,hold_slack_ns,0.009057
kpd_bank_compact,period_ns,1
kpd_bank_compact,power_mw,20.1448
kpd_bank_compact,setup_slack_ns,0.080476
kpd_bank_compact,synth_cells,13799
kpd_bank_compact,timed_endpoints,19236
kpd_bank_compact,wire_length_um,138290
kpd_top,bench_bank_drain_per_cycle,1
kpd_top,bench_latency_cycles,7
kpd_top,bench_steady_end_ns,3488
kpd_top,bench_steady_start_ns,488
kpd_top,bench_tokens_per_cycle,3.74
kpd_top,cell_area_um2,4185.86
kpd_top,core_area_um2,9545.38
kpd_top,die_area_um2,44519.6
kpd_top,excepted_endpoints,552
kpd_top,exceptions,7
kpd_top,hold_slack_ns,0.009853
kpd_top,max_delays_ns,1
kpd_top,period_ns,1
kpd_top,power_mw,99.7427
kpd_top,setup_slack_ns,0.090325
kpd_top,synth_cells,17777
kpd_top,timed_endpoints,28210
kpd_top,wire_length_um,323344
kpd_top_1100,bench_bank_drain_per_cycle,1
kpd_top_1100,bench_latency_cycles,7
kpd_top_1100,bench_steady_end_ns,3174.2
kpd_top_1100,bench_steady_start_ns,447.2
kpd_top_1100,bench_tokens_per_cycle,3.81
kpd_top_1100,cell_area_um2,4186.59
kpd_top_1100,core_area_um2,9545.38
kpd_top_1100,die_area_um2,44519.6
kpd_top_1100,excepted_endpoints,556
kpd_top_1100,exceptions,7
kpd_top_1100,hold_slack_ns,0.008193
kpd_top_1100,max_delays_ns,0.909
kpd_top_1100,period_ns,0.909
kpd_top_1100,power_mw,108.547
kpd_top_1100,setup_slack_ns,0.078476
kpd_top_1100,synth_cells,17842
kpd_top_1100,timed_endpoints,28406
kpd_top_1100,tokens_per_ns,4.19142
kpd_top_1100,wire_length_um,319000
kpd_top_1100_id,bench_bank_drain_per_cycle,1
kpd_top_1100_id,bench_latency_cycles,7
kpd_top_1100_id,bench_steady_end_ns,3174.2
kpd_top_1100_id,bench_steady_start_ns,447.2
kpd_top_1100_id,bench_tokens_per_cycle,3.81
kpd_top_1100_id,cell_area_um2,4186.59
kpd_top_1100_id,core_area_um2,9545.38
kpd_top_1100_id,die_area_um2,44519.6
kpd_top_1100_id,excepted_endpoints,556
kpd_top_1100_id,exceptions,7
kpd_top_1100_id,hold_slack_ns,0.008462
kpd_top_1100_id,max_delays_ns,0.909
kpd_top_1100_id,period_ns,0.909
kpd_top_1100_id,power_mw,108.549
kpd_top_1100_id,setup_slack_ns,0.077849
kpd_top_1100_id,synth_cells,17899
kpd_top_1100_id,timed_endpoints,28406
kpd_top_1100_id,tokens_per_ns,4.19142
kpd_top_1100_id,wire_length_um,321203
kpd_top_compact,bench_bank_drain_per_cycle,1
kpd_top_compact,bench_latency_cycles,7
kpd_top_compact,bench_steady_end_ns,3488
kpd_top_compact,bench_steady_start_ns,488
kpd_top_compact,bench_tokens_per_cycle,3.74
kpd_top_compact,cell_area_um2,4518.23
kpd_top_compact,core_area_um2,7184.66
kpd_top_compact,die_area_um2,36941.9
kpd_top_compact,excepted_endpoints,556
kpd_top_compact,exceptions,7
kpd_top_compact,hold_slack_ns,0.019117
kpd_top_compact,max_delays_ns,1
kpd_top_compact,period_ns,1
kpd_top_compact,power_mw,100.284
kpd_top_compact,setup_slack_ns,0.068549
kpd_top_compact,synth_cells,17861
kpd_top_compact,timed_endpoints,28338
kpd_top_compact,wire_length_um,312908
kpd_top_count_clear,bench_bank_drain_per_cycle,1
kpd_top_count_clear,bench_latency_cycles,7
kpd_top_count_clear,bench_steady_end_ns,3488
kpd_top_count_clear,bench_steady_start_ns,488
kpd_top_count_clear,bench_tokens_per_cycle,3.74
kpd_top_count_clear,cell_area_um2,4190.2
kpd_top_count_clear,core_area_um2,9545.38
kpd_top_count_clear,die_area_um2,44519.6
kpd_top_count_clear,excepted_endpoints,556
kpd_top_count_clear,exceptions,7
kpd_top_count_clear,hold_slack_ns,0.006037
kpd_top_count_clear,max_delays_ns,1
kpd_top_count_clear,period_ns,1
kpd_top_count_clear,power_mw,99.7438
kpd_top_count_clear,setup_slack_ns,0.090522
kpd_top_count_clear,synth_cells,17861
kpd_top_count_clear,timed_endpoints,28226
kpd_top_count_clear,wire_length_um,324122
