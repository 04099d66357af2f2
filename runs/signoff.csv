name,figure,value
cls_bank,bench_cycles,7113
cls_bank,bench_empty_root_latency_cycles,7
cls_bank,bench_fetch_cycles,15
cls_bank,bench_few_flow_mkeys_per_s,807.4
cls_bank,bench_mkeys_per_s,688
cls_bank,bench_probe_cycles,15
cls_bank,bench_probe_latency_cycles,22
cls_bank,bench_single_flow_mkeys_per_s,1165.8
cls_bank,bench_traffic_end_ns,35680
cls_bank,bench_traffic_start_ns,29439
cls_bank,cell_area_um2,4561.82
cls_bank,core_area_um2,17832.8
cls_bank,die_area_um2,18425.9
cls_bank,excepted_endpoints,0
cls_bank,exceptions,2
cls_bank,hold_slack_ns,0.010017
cls_bank,period_ns,0.833
cls_bank,power_mw,52.8964
cls_bank,setup_slack_ns,0.003498
cls_bank,synth_cells,16979
cls_bank,timed_endpoints,26676
cls_bank,wire_length_um,216336
cls_bank_final,bench_cycles,7113
cls_bank_final,bench_empty_root_latency_cycles,7
cls_bank_final,bench_fetch_cycles,15
cls_bank_final,bench_few_flow_mkeys_per_s,807.4
cls_bank_final,bench_mkeys_per_s,688
cls_bank_final,bench_probe_cycles,15
cls_bank_final,bench_probe_latency_cycles,22
cls_bank_final,bench_single_flow_mkeys_per_s,1165.8
cls_bank_final,bench_traffic_end_ns,36479
cls_bank_final,bench_traffic_start_ns,30238
cls_bank_final,cell_area_um2,4910.89
cls_bank_final,core_area_um2,17832.8
cls_bank_final,die_area_um2,18425.9
cls_bank_final,excepted_endpoints,0
cls_bank_final,exceptions,2
cls_bank_final,hold_slack_ns,0.007623
cls_bank_final,period_ns,0.833
cls_bank_final,power_mw,53.0306
cls_bank_final,setup_slack_ns,0.023508
cls_bank_final,synth_cells,18775
cls_bank_final,timed_endpoints,28984
cls_bank_final,wire_length_um,256235
