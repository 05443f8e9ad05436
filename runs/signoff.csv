name,figure,value
kpd_bank,bench_bank_drain_per_cycle,1
kpd_bank,bench_latency_cycles,7
kpd_bank,bench_steady_end_ns,3488
kpd_bank,bench_steady_start_ns,488
kpd_bank,bench_tokens_per_cycle,3.74
kpd_bank,cell_area_um2,3289.53
kpd_bank,core_area_um2,7156.65
kpd_bank,die_area_um2,7553.9
kpd_bank,excepted_endpoints,0
kpd_bank,exceptions,1
kpd_bank,hold_slack_ns,0.010016
kpd_bank,period_ns,1
kpd_bank,power_mw,36.545
kpd_bank,setup_slack_ns,0.12899
kpd_bank,synth_cells,13784
kpd_bank,timed_endpoints,19082
kpd_bank,wire_length_um,130377
