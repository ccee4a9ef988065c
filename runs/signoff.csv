name,figure,value
vbp,bench_fetch_to_final_cycles,5
vbp,bench_flush_to_prediction_cycles,2
vbp,bench_predictions_per_kcycle,1000
vbp,bench_trained_blocks_per_kcycle,1000
vbp,cell_area_um2,1971.22
vbp,core_area_um2,20943.6
vbp,die_area_um2,21573.4
vbp,excepted_endpoints,880
vbp,exceptions,12
vbp,hold_slack_ns,0.002732
vbp,max_delays_ns,1
vbp,period_ns,1.111
vbp,power_mw,80.9434
vbp,setup_slack_ns,0.035488
vbp,synth_cells,10536
vbp,timed_endpoints,12118
vbp,wire_length_um,147042
vbp_1000,bench_fetch_to_final_cycles,5
vbp_1000,bench_flush_to_prediction_cycles,2
vbp_1000,bench_predictions_per_kcycle,1000
vbp_1000,bench_trained_blocks_per_kcycle,1000
vbp_1000,cell_area_um2,1976.71
vbp_1000,core_area_um2,20943.6
vbp_1000,die_area_um2,21573.4
vbp_1000,excepted_endpoints,880
vbp_1000,exceptions,12
vbp_1000,hold_slack_ns,0.007243
vbp_1000,max_delays_ns,1
vbp_1000,period_ns,1
vbp_1000,power_mw,89.256
vbp_1000,setup_slack_ns,0.032465
vbp_1000,synth_cells,10537
vbp_1000,timed_endpoints,12118
vbp_1000,wire_length_um,147054
vbp_1000_spare,bench_fetch_to_final_cycles,5
vbp_1000_spare,bench_flush_to_prediction_cycles,2
vbp_1000_spare,bench_predictions_per_kcycle,1000
vbp_1000_spare,bench_trained_blocks_per_kcycle,1000
vbp_1000_spare,cell_area_um2,2214.82
vbp_1000_spare,core_area_um2,20943.6
vbp_1000_spare,die_area_um2,21573.4
vbp_1000_spare,excepted_endpoints,880
vbp_1000_spare,exceptions,12
vbp_1000_spare,hold_slack_ns,0.008189
vbp_1000_spare,max_delays_ns,1
vbp_1000_spare,period_ns,1
vbp_1000_spare,power_mw,89.6217
vbp_1000_spare,setup_slack_ns,0.04047
vbp_1000_spare,synth_cells,12482
vbp_1000_spare,timed_endpoints,12206
vbp_1000_spare,wire_length_um,147813
vbp_1_2,bench_fetch_to_final_cycles,5
vbp_1_2,bench_flush_to_prediction_cycles,2
vbp_1_2,bench_predictions_per_kcycle,1000
vbp_1_2,bench_trained_blocks_per_kcycle,1000
vbp_1_2,cell_area_um2,1999.76
vbp_1_2,core_area_um2,20943.6
vbp_1_2,die_area_um2,21573.4
vbp_1_2,excepted_endpoints,880
vbp_1_2,exceptions,12
vbp_1_2,hold_slack_ns,0.008144
vbp_1_2,max_delays_ns,1
vbp_1_2,period_ns,1.111
vbp_1_2,power_mw,81.1586
vbp_1_2,setup_slack_ns,0.037231
vbp_1_2,synth_cells,10733
vbp_1_2,timed_endpoints,12118
vbp_1_2,wire_length_um,156268
vbp_2_2,bench_fetch_to_final_cycles,5
vbp_2_2,bench_flush_to_prediction_cycles,2
vbp_2_2,bench_predictions_per_kcycle,1000
vbp_2_2,bench_trained_blocks_per_kcycle,1000
vbp_2_2,cell_area_um2,2214.82
vbp_2_2,core_area_um2,20943.6
vbp_2_2,die_area_um2,21573.4
vbp_2_2,excepted_endpoints,880
vbp_2_2,exceptions,12
vbp_2_2,hold_slack_ns,0.008189
vbp_2_2,max_delays_ns,1
vbp_2_2,period_ns,1
vbp_2_2,power_mw,89.6527
vbp_2_2,setup_slack_ns,0.040311
vbp_2_2,synth_cells,12851
vbp_2_2,timed_endpoints,12206
vbp_2_2,wire_length_um,150255
vbp_3_1,bench_fetch_to_final_cycles,5
vbp_3_1,bench_flush_to_prediction_cycles,2
vbp_3_1,bench_predictions_per_kcycle,1000
vbp_3_1,bench_trained_blocks_per_kcycle,1000
vbp_3_1,cell_area_um2,2268.06
vbp_3_1,core_area_um2,17346.7
vbp_3_1,die_area_um2,17927.6
vbp_3_1,excepted_endpoints,880
vbp_3_1,exceptions,12
vbp_3_1,hold_slack_ns,0.0091
vbp_3_1,max_delays_ns,1
vbp_3_1,period_ns,1
vbp_3_1,power_mw,89.8323
vbp_3_1,setup_slack_ns,0.004357
vbp_3_1,synth_cells,12851
vbp_3_1,timed_endpoints,12206
vbp_3_1,wire_length_um,166844
vbp_4_1,bench_fetch_to_final_cycles,5
vbp_4_1,bench_flush_to_prediction_cycles,2
vbp_4_1,bench_predictions_per_kcycle,1000
vbp_4_1,bench_trained_blocks_per_kcycle,1000
vbp_4_1,cell_area_um2,1864.3
vbp_4_1,core_area_um2,12485.1
vbp_4_1,die_area_um2,12973.9
vbp_4_1,excepted_endpoints,752
vbp_4_1,exceptions,12
vbp_4_1,hold_slack_ns,0.008023
vbp_4_1,max_delays_ns,1
vbp_4_1,period_ns,1
vbp_4_1,power_mw,62.7494
vbp_4_1,setup_slack_ns,0.020111
vbp_4_1,synth_cells,10284
vbp_4_1,timed_endpoints,10062
vbp_4_1,wire_length_um,116307
vbp_compact,bench_fetch_to_final_cycles,5
vbp_compact,bench_flush_to_prediction_cycles,2
vbp_compact,bench_predictions_per_kcycle,1000
vbp_compact,bench_trained_blocks_per_kcycle,1000
vbp_compact,cell_area_um2,2268.06
vbp_compact,core_area_um2,17346.7
vbp_compact,die_area_um2,17927.6
vbp_compact,excepted_endpoints,880
vbp_compact,exceptions,12
vbp_compact,hold_slack_ns,0.0091
vbp_compact,max_delays_ns,1
vbp_compact,period_ns,1
vbp_compact,power_mw,89.8093
vbp_compact,setup_slack_ns,0.004349
vbp_compact,synth_cells,12493
vbp_compact,timed_endpoints,12206
vbp_compact,wire_length_um,165053
vbp_eco1,bench_fetch_to_final_cycles,5
vbp_eco1,bench_flush_to_prediction_cycles,2
vbp_eco1,bench_predictions_per_kcycle,1000
vbp_eco1,bench_trained_blocks_per_kcycle,1000
vbp_eco1,cell_area_um2,1973.21
vbp_eco1,core_area_um2,20943.6
vbp_eco1,die_area_um2,21573.4
vbp_eco1,excepted_endpoints,880
vbp_eco1,exceptions,12
vbp_eco1,hold_slack_ns,0.008203
vbp_eco1,max_delays_ns,1
vbp_eco1,period_ns,1.111
vbp_eco1,power_mw,80.9473
vbp_eco1,setup_slack_ns,0.05323
vbp_eco1,synth_cells,10537
vbp_eco1,timed_endpoints,12118
vbp_eco1,wire_length_um,147565
vbp_eco2,bench_fetch_to_final_cycles,5
vbp_eco2,bench_flush_to_prediction_cycles,2
vbp_eco2,bench_predictions_per_kcycle,1000
vbp_eco2,bench_trained_blocks_per_kcycle,1000
vbp_eco2,cell_area_um2,2214.82
vbp_eco2,core_area_um2,20943.6
vbp_eco2,die_area_um2,21573.4
vbp_eco2,excepted_endpoints,880
vbp_eco2,exceptions,12
vbp_eco2,hold_slack_ns,0.008189
vbp_eco2,max_delays_ns,1
vbp_eco2,period_ns,1
vbp_eco2,power_mw,89.6231
vbp_eco2,setup_slack_ns,0.040456
vbp_eco2,synth_cells,12493
vbp_eco2,timed_endpoints,12206
vbp_eco2,wire_length_um,148009
vbp_small,bench_fetch_to_final_cycles,5
vbp_small,bench_flush_to_prediction_cycles,2
vbp_small,bench_predictions_per_kcycle,1000
vbp_small,bench_trained_blocks_per_kcycle,1000
vbp_small,cell_area_um2,1864.3
vbp_small,core_area_um2,12485.1
vbp_small,die_area_um2,12973.9
vbp_small,excepted_endpoints,752
vbp_small,exceptions,12
vbp_small,hold_slack_ns,0.008013
vbp_small,max_delays_ns,1
vbp_small,period_ns,1
vbp_small,power_mw,62.7362
vbp_small,setup_slack_ns,0.020123
vbp_small,synth_cells,10068
vbp_small,timed_endpoints,10062
vbp_small,wire_length_um,115676
