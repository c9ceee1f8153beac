name,figure,value
mre_bank,bench_ba_merges_per_kcycle,500
mre_bank,bench_bank0_extract_per_kcycle,888
mre_bank,bench_bank1_extract_per_kcycle,888
mre_bank,bench_bank2_extract_per_kcycle,888
mre_bank,bench_bank3_extract_per_kcycle,888
mre_bank,bench_descriptors_budget_per_kcycle,571
mre_bank,bench_descriptors_per_kcycle,1000
mre_bank,bench_engine_ba_per_kcycle,1000
mre_bank,bench_first_copy_latency_cycles,10
mre_bank,bench_first_copy_request_gap_cycles,7
mre_bank,bench_low_ids_ba_merges_per_kcycle,500
mre_bank,bench_low_ids_bank0_extract_per_kcycle,888
mre_bank,bench_low_ids_bank1_extract_per_kcycle,888
mre_bank,bench_low_ids_bank2_extract_per_kcycle,888
mre_bank,bench_low_ids_bank3_extract_per_kcycle,888
mre_bank,bench_low_ids_descriptors_budget_per_kcycle,571
mre_bank,bench_low_ids_descriptors_per_kcycle,1000
mre_bank,bench_low_ids_engine_ba_per_kcycle,1000
mre_bank,bench_low_ids_first_copy_latency_cycles,10
mre_bank,bench_low_ids_first_copy_request_gap_cycles,7
mre_bank,bench_low_ids_queue_intake_per_kcycle,4000
mre_bank,bench_queue_intake_per_kcycle,4000
mre_bank,cell_area_um2,5764.52
mre_bank,core_area_um2,12540.2
mre_bank,die_area_um2,13034.3
mre_bank,excepted_endpoints,0
mre_bank,exceptions,2
mre_bank,hold_slack_ns,0.006753
mre_bank,period_ns,1.0416
mre_bank,power_mw,28.852
mre_bank,setup_slack_ns,0.00595
mre_bank,synth_cells,40112
mre_bank,timed_endpoints,19628
mre_bank,wire_length_um,343077
mre_bank_eco,bench_ba_merges_per_kcycle,500
mre_bank_eco,bench_bank0_extract_per_kcycle,888
mre_bank_eco,bench_bank1_extract_per_kcycle,888
mre_bank_eco,bench_bank2_extract_per_kcycle,888
mre_bank_eco,bench_bank3_extract_per_kcycle,888
mre_bank_eco,bench_descriptors_budget_per_kcycle,571
mre_bank_eco,bench_descriptors_per_kcycle,1000
mre_bank_eco,bench_engine_ba_per_kcycle,1000
mre_bank_eco,bench_first_copy_latency_cycles,10
mre_bank_eco,bench_first_copy_request_gap_cycles,7
mre_bank_eco,bench_low_ids_ba_merges_per_kcycle,500
mre_bank_eco,bench_low_ids_bank0_extract_per_kcycle,888
mre_bank_eco,bench_low_ids_bank1_extract_per_kcycle,888
mre_bank_eco,bench_low_ids_bank2_extract_per_kcycle,888
mre_bank_eco,bench_low_ids_bank3_extract_per_kcycle,888
mre_bank_eco,bench_low_ids_descriptors_budget_per_kcycle,571
mre_bank_eco,bench_low_ids_descriptors_per_kcycle,1000
mre_bank_eco,bench_low_ids_engine_ba_per_kcycle,1000
mre_bank_eco,bench_low_ids_first_copy_latency_cycles,10
mre_bank_eco,bench_low_ids_first_copy_request_gap_cycles,7
mre_bank_eco,bench_low_ids_queue_intake_per_kcycle,4000
mre_bank_eco,bench_queue_intake_per_kcycle,4000
mre_bank_eco,cell_area_um2,5789.05
mre_bank_eco,core_area_um2,12540.2
mre_bank_eco,die_area_um2,13034.3
mre_bank_eco,eco_changed_pct,0.863926
mre_bank_eco,excepted_endpoints,0
mre_bank_eco,exceptions,2
mre_bank_eco,hold_slack_ns,0.004974
mre_bank_eco,period_ns,1.0416
mre_bank_eco,power_mw,28.8766
mre_bank_eco,setup_slack_ns,0.005847
mre_bank_eco,synth_cells,40356
mre_bank_eco,timed_endpoints,19628
mre_bank_eco,wire_length_um,344513
mre_repacker,bench_ba_merges_per_kcycle,500
mre_repacker,bench_bank0_extract_per_kcycle,888
mre_repacker,bench_bank1_extract_per_kcycle,888
mre_repacker,bench_bank2_extract_per_kcycle,888
mre_repacker,bench_bank3_extract_per_kcycle,888
mre_repacker,bench_descriptors_budget_per_kcycle,571
mre_repacker,bench_descriptors_per_kcycle,1000
mre_repacker,bench_engine_ba_per_kcycle,1000
mre_repacker,bench_first_copy_latency_cycles,10
mre_repacker,bench_first_copy_request_gap_cycles,7
mre_repacker,bench_low_ids_ba_merges_per_kcycle,500
mre_repacker,bench_low_ids_bank0_extract_per_kcycle,888
mre_repacker,bench_low_ids_bank1_extract_per_kcycle,888
mre_repacker,bench_low_ids_bank2_extract_per_kcycle,888
mre_repacker,bench_low_ids_bank3_extract_per_kcycle,888
mre_repacker,bench_low_ids_descriptors_budget_per_kcycle,571
mre_repacker,bench_low_ids_descriptors_per_kcycle,1000
mre_repacker,bench_low_ids_engine_ba_per_kcycle,1000
mre_repacker,bench_low_ids_first_copy_latency_cycles,10
mre_repacker,bench_low_ids_first_copy_request_gap_cycles,7
mre_repacker,bench_low_ids_queue_intake_per_kcycle,4000
mre_repacker,bench_queue_intake_per_kcycle,4000
mre_repacker,cell_area_um2,5528.23
mre_repacker,core_area_um2,9937.73
mre_repacker,die_area_um2,10424.8
mre_repacker,excepted_endpoints,0
mre_repacker,exceptions,2
mre_repacker,hold_slack_ns,0.004718
mre_repacker,period_ns,1.0416
mre_repacker,power_mw,26.1622
mre_repacker,setup_slack_ns,0.00627
mre_repacker,synth_cells,29865
mre_repacker,timed_endpoints,26657
mre_repacker,wire_length_um,232443
mre_top,bench_ba_merges_per_kcycle,500
mre_top,bench_bank0_extract_per_kcycle,888
mre_top,bench_bank1_extract_per_kcycle,888
mre_top,bench_bank2_extract_per_kcycle,888
mre_top,bench_bank3_extract_per_kcycle,888
mre_top,bench_descriptors_budget_per_kcycle,571
mre_top,bench_descriptors_per_kcycle,1000
mre_top,bench_engine_ba_per_kcycle,1000
mre_top,bench_first_copy_latency_cycles,10
mre_top,bench_first_copy_request_gap_cycles,7
mre_top,bench_low_ids_ba_merges_per_kcycle,500
mre_top,bench_low_ids_bank0_extract_per_kcycle,888
mre_top,bench_low_ids_bank1_extract_per_kcycle,888
mre_top,bench_low_ids_bank2_extract_per_kcycle,888
mre_top,bench_low_ids_bank3_extract_per_kcycle,888
mre_top,bench_low_ids_descriptors_budget_per_kcycle,571
mre_top,bench_low_ids_descriptors_per_kcycle,1000
mre_top,bench_low_ids_engine_ba_per_kcycle,1000
mre_top,bench_low_ids_first_copy_latency_cycles,10
mre_top,bench_low_ids_first_copy_request_gap_cycles,7
mre_top,bench_low_ids_queue_intake_per_kcycle,4000
mre_top,bench_queue_intake_per_kcycle,4000
mre_top,cell_area_um2,3009.69
mre_top,core_area_um2,91964.1
mre_top,die_area_um2,94682.8
mre_top,excepted_endpoints,312
mre_top,exceptions,8
mre_top,hold_slack_ns,0.008831
mre_top,max_delays_ns,1
mre_top,period_ns,1.0416
mre_top,power_mw,158.62
mre_top,setup_slack_ns,0.018177
mre_top,synth_cells,14144
mre_top,timed_endpoints,20072
mre_top,wire_length_um,385923
mre_top_eco,bench_ba_merges_per_kcycle,500
mre_top_eco,bench_bank0_extract_per_kcycle,888
mre_top_eco,bench_bank1_extract_per_kcycle,888
mre_top_eco,bench_bank2_extract_per_kcycle,888
mre_top_eco,bench_bank3_extract_per_kcycle,888
mre_top_eco,bench_descriptors_budget_per_kcycle,571
mre_top_eco,bench_descriptors_per_kcycle,1000
mre_top_eco,bench_engine_ba_per_kcycle,1000
mre_top_eco,bench_first_copy_latency_cycles,10
mre_top_eco,bench_first_copy_request_gap_cycles,7
mre_top_eco,bench_low_ids_ba_merges_per_kcycle,500
mre_top_eco,bench_low_ids_bank0_extract_per_kcycle,888
mre_top_eco,bench_low_ids_bank1_extract_per_kcycle,888
mre_top_eco,bench_low_ids_bank2_extract_per_kcycle,888
mre_top_eco,bench_low_ids_bank3_extract_per_kcycle,888
mre_top_eco,bench_low_ids_descriptors_budget_per_kcycle,571
mre_top_eco,bench_low_ids_descriptors_per_kcycle,1000
mre_top_eco,bench_low_ids_engine_ba_per_kcycle,1000
mre_top_eco,bench_low_ids_first_copy_latency_cycles,10
mre_top_eco,bench_low_ids_first_copy_request_gap_cycles,7
mre_top_eco,bench_low_ids_queue_intake_per_kcycle,4000
mre_top_eco,bench_queue_intake_per_kcycle,4000
mre_top_eco,cell_area_um2,3009.69
mre_top_eco,core_area_um2,91964.1
mre_top_eco,die_area_um2,94682.8
mre_top_eco,excepted_endpoints,312
mre_top_eco,exceptions,8
mre_top_eco,hold_slack_ns,0.008831
mre_top_eco,max_delays_ns,1
mre_top_eco,period_ns,1.0416
mre_top_eco,power_mw,158.718
mre_top_eco,setup_slack_ns,0.018177
mre_top_eco,synth_cells,14144
mre_top_eco,timed_endpoints,20072
mre_top_eco,wire_length_um,385923
