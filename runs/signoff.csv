name,figure,value
veq_adapt,bench_adc_to_decision_cycles,15
veq_adapt,bench_decisions_per_cycle,72
veq_adapt,bench_lms_cycles_per_position,2
veq_adapt,bench_lms_meet_cycles_per_position,2
veq_adapt,bench_lms_mu_cycles_per_position,2
veq_adapt,bench_lms_r3_02_cycles_per_position,2
veq_adapt,bench_lms_repeat_cycles_per_position,2
veq_adapt,bench_lms_zero_cycles_per_position,2
veq_adapt,bench_tx_feedthrough_cycles,3
veq_adapt,cell_area_um2,2207
veq_adapt,core_area_um2,4257.36
veq_adapt,die_area_um2,4660.93
veq_adapt,excepted_endpoints,0
veq_adapt,exceptions,2
veq_adapt,hold_slack_ns,0.011012
veq_adapt,period_ns,0.6775
veq_adapt,power_mw,79.5768
veq_adapt,setup_slack_ns,0.007197
veq_adapt,synth_cells,12984
veq_adapt,timed_endpoints,10928
veq_adapt,wire_length_um,108675
veq_adapt_vt,bench_adc_to_decision_cycles,15
veq_adapt_vt,bench_decisions_per_cycle,72
veq_adapt_vt,bench_lms_cycles_per_position,2
veq_adapt_vt,bench_lms_meet_cycles_per_position,2
veq_adapt_vt,bench_lms_mu_cycles_per_position,2
veq_adapt_vt,bench_lms_r3_02_cycles_per_position,2
veq_adapt_vt,bench_lms_repeat_cycles_per_position,2
veq_adapt_vt,bench_lms_zero_cycles_per_position,2
veq_adapt_vt,bench_tx_feedthrough_cycles,3
veq_adapt_vt,cell_area_um2,2203.72
veq_adapt_vt,core_area_um2,4257.36
veq_adapt_vt,die_area_um2,4660.93
veq_adapt_vt,excepted_endpoints,0
veq_adapt_vt,exceptions,2
veq_adapt_vt,hold_slack_ns,0.011149
veq_adapt_vt,period_ns,0.6775
veq_adapt_vt,power_mw,79.5786
veq_adapt_vt,setup_slack_ns,0.017316
veq_adapt_vt,synth_cells,13031
veq_adapt_vt,timed_endpoints,10940
veq_adapt_vt,wire_length_um,108476
veq_slice,bench_adc_to_decision_cycles,15
veq_slice,bench_decisions_per_cycle,72
veq_slice,bench_lms_cycles_per_position,2
veq_slice,bench_tx_feedthrough_cycles,3
veq_slice,cell_area_um2,10993.6
veq_slice,core_area_um2,17588.4
veq_slice,die_area_um2,18166
veq_slice,excepted_endpoints,0
veq_slice,exceptions,2
veq_slice,hold_slack_ns,0.005682
veq_slice,period_ns,0.6775
veq_slice,power_mw,75.9476
veq_slice,setup_slack_ns,0.00743
veq_slice,synth_cells,58534
veq_slice,timed_endpoints,46148
veq_slice,wire_length_um,502896
veq_slice_vt,bench_adc_to_decision_cycles,15
veq_slice_vt,bench_decisions_per_cycle,72
veq_slice_vt,bench_lms_cycles_per_position,2
veq_slice_vt,bench_tx_feedthrough_cycles,3
veq_slice_vt,cell_area_um2,10993.6
veq_slice_vt,core_area_um2,17588.4
veq_slice_vt,die_area_um2,18166
veq_slice_vt,excepted_endpoints,0
veq_slice_vt,exceptions,2
veq_slice_vt,hold_slack_ns,0.005332
veq_slice_vt,period_ns,0.6775
veq_slice_vt,power_mw,75.497
veq_slice_vt,setup_slack_ns,0.007019
veq_slice_vt,synth_cells,58534
veq_slice_vt,timed_endpoints,46148
veq_slice_vt,wire_length_um,502896
veq_top,bench_adc_to_decision_cycles,15
veq_top,bench_decisions_per_cycle,72
veq_top,bench_lms_cycles_per_position,2
veq_top,bench_lms_meet_cycles_per_position,2
veq_top,bench_lms_mu_cycles_per_position,2
veq_top,bench_lms_r3_02_cycles_per_position,2
veq_top,bench_lms_repeat_cycles_per_position,2
veq_top,bench_lms_zero_cycles_per_position,2
veq_top,bench_tx_feedthrough_cycles,3
veq_top,cell_area_um2,4951.44
veq_top,core_area_um2,146511
veq_top,die_area_um2,146520
veq_top,excepted_endpoints,344
veq_top,exceptions,12
veq_top,hold_slack_ns,0.002529
veq_top,max_delays_ns,0.6775
veq_top,period_ns,0.6775
veq_top,power_mw,527.353
veq_top,setup_slack_ns,0.016661
veq_top,synth_cells,24824
veq_top,timed_endpoints,29466
veq_top,wire_length_um,547958
veq_top_clip,bench_adc_to_decision_cycles,15
veq_top_clip,bench_decisions_per_cycle,72
veq_top_clip,bench_lms_cycles_per_position,2
veq_top_clip,bench_lms_meet_cycles_per_position,2
veq_top_clip,bench_lms_mu_cycles_per_position,2
veq_top_clip,bench_lms_r3_02_cycles_per_position,2
veq_top_clip,bench_lms_repeat_cycles_per_position,2
veq_top_clip,bench_lms_zero_cycles_per_position,2
veq_top_clip,bench_tx_feedthrough_cycles,3
veq_top_clip,cell_area_um2,5089.44
veq_top_clip,core_area_um2,146511
veq_top_clip,die_area_um2,146520
veq_top_clip,excepted_endpoints,344
veq_top_clip,exceptions,12
veq_top_clip,hold_slack_ns,0.002529
veq_top_clip,max_delays_ns,0.6775
veq_top_clip,period_ns,0.6775
veq_top_clip,power_mw,528.036
veq_top_clip,setup_slack_ns,0.010141
veq_top_clip,synth_cells,25352
veq_top_clip,timed_endpoints,29894
veq_top_clip,wire_length_um,583668
veq_top_vt,bench_adc_to_decision_cycles,15
veq_top_vt,bench_decisions_per_cycle,72
veq_top_vt,bench_lms_cycles_per_position,2
veq_top_vt,bench_lms_meet_cycles_per_position,2
veq_top_vt,bench_lms_mu_cycles_per_position,2
veq_top_vt,bench_lms_r3_02_cycles_per_position,2
veq_top_vt,bench_lms_repeat_cycles_per_position,2
veq_top_vt,bench_lms_zero_cycles_per_position,2
veq_top_vt,bench_tx_feedthrough_cycles,3
veq_top_vt,cell_area_um2,5054.49
veq_top_vt,core_area_um2,146511
veq_top_vt,die_area_um2,146520
veq_top_vt,excepted_endpoints,344
veq_top_vt,exceptions,12
veq_top_vt,hold_slack_ns,0.005009
veq_top_vt,max_delays_ns,0.6775
veq_top_vt,period_ns,0.6775
veq_top_vt,power_mw,525.296
veq_top_vt,setup_slack_ns,0.023445
veq_top_vt,synth_cells,25255
veq_top_vt,timed_endpoints,29894
veq_top_vt,wire_length_um,586564
