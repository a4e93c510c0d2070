name,figure,value
pdct,bench_blocked_expiry_event_rate_mps,792
pdct,bench_chase_checked_sends,29
pdct,bench_chase_longest_cycles,8
pdct,bench_cycles,56136
pdct,bench_event_rate_mps,766
pdct,bench_fast_slot_link_event_rate_mps,288
pdct,bench_fast_slot_longest_stop_cycles,8
pdct,bench_lone_check_cycles,25
pdct,bench_pending_write_check_cycles,171
pdct,bench_stimulus_digest,2.94009e+09
pdct,bench_workload_end_ns,46358
pdct,bench_workload_start_ns,7204
pdct,cell_area_um2,4704.98
pdct,core_area_um2,46617.2
pdct,die_area_um2,48614.5
pdct,excepted_endpoints,12332
pdct,exceptions,16
pdct,hold_slack_ns,0.007527
pdct,max_delays_ns,1.176
pdct,period_ns,1.176
pdct,power_mw,90.7668
pdct,setup_slack_ns,0.086909
pdct,synth_cells,26639
pdct,timed_endpoints,28577
pdct,wire_length_um,430788
pdct-eco,bench_blocked_expiry_event_rate_mps,792
pdct-eco,bench_chase_checked_sends,48
pdct-eco,bench_chase_longest_cycles,14
pdct-eco,bench_cycles,56136
pdct-eco,bench_event_rate_mps,766
pdct-eco,bench_fast_slot_link_event_rate_mps,288
pdct-eco,bench_fast_slot_longest_stop_cycles,8
pdct-eco,bench_link_loss_check_cycles,40
pdct-eco,bench_lone_check_cycles,25
pdct-eco,bench_pending_write_check_cycles,171
pdct-eco,bench_stimulus_digest,2.94009e+09
pdct-eco,bench_workload_end_ns,46358
pdct-eco,bench_workload_start_ns,7204
pdct-eco,cell_area_um2,4705.2
pdct-eco,core_area_um2,46617.2
pdct-eco,die_area_um2,48614.5
pdct-eco,excepted_endpoints,12332
pdct-eco,exceptions,16
pdct-eco,hold_slack_ns,0.007527
pdct-eco,max_delays_ns,1.176
pdct-eco,period_ns,1.176
pdct-eco,power_mw,90.7668
pdct-eco,setup_slack_ns,0.086909
pdct-eco,synth_cells,26697
pdct-eco,timed_endpoints,28577
pdct-eco,wire_length_um,430793
pdct-eco2,bench_blocked_expiry_event_rate_mps,792
pdct-eco2,bench_chase_checked_sends,48
pdct-eco2,bench_chase_longest_cycles,14
pdct-eco2,bench_cycles,56136
pdct-eco2,bench_event_rate_mps,766
pdct-eco2,bench_fast_slot_link_event_rate_mps,319
pdct-eco2,bench_fast_slot_link_rate_bound_mps,109
pdct-eco2,bench_fast_slot_longest_stop_cycles,8
pdct-eco2,bench_forced_turn_longest_cycles,0
pdct-eco2,bench_forced_turns_bounded,0
pdct-eco2,bench_forced_turns_waited,0
pdct-eco2,bench_last_tag_credit_longest_gap,2
pdct-eco2,bench_last_tag_credit_sends,3
pdct-eco2,bench_link_loss_check_cycles,40
pdct-eco2,bench_lone_check_cycles,25
pdct-eco2,bench_owed_check_cycles,7
pdct-eco2,bench_pending_write_check_cycles,171
pdct-eco2,bench_stimulus_digest,2.94009e+09
pdct-eco2,bench_workload_end_ns,46358
pdct-eco2,bench_workload_start_ns,7204
pdct-eco2,cell_area_um2,4705.69
pdct-eco2,core_area_um2,46617.2
pdct-eco2,die_area_um2,48614.5
pdct-eco2,excepted_endpoints,12332
pdct-eco2,exceptions,16
pdct-eco2,hold_slack_ns,0.007527
pdct-eco2,max_delays_ns,1.176
pdct-eco2,period_ns,1.176
pdct-eco2,power_mw,90.767
pdct-eco2,setup_slack_ns,0.073275
pdct-eco2,synth_cells,26575
pdct-eco2,timed_endpoints,28577
pdct-eco2,wire_length_um,430809
pdct-eco3,bench_blocked_expiry_event_rate_mps,792
pdct-eco3,bench_chase_checked_sends,48
pdct-eco3,bench_chase_longest_cycles,14
pdct-eco3,bench_cycles,56136
pdct-eco3,bench_event_rate_mps,766
pdct-eco3,bench_fast_slot_link_event_rate_mps,319
pdct-eco3,bench_fast_slot_link_rate_bound_mps,109
pdct-eco3,bench_fast_slot_longest_stop_cycles,8
pdct-eco3,bench_forced_turn_longest_cycles,0
pdct-eco3,bench_forced_turns_bounded,0
pdct-eco3,bench_forced_turns_waited,0
pdct-eco3,bench_last_tag_credit_longest_gap,2
pdct-eco3,bench_last_tag_credit_sends,3
pdct-eco3,bench_link_loss_check_cycles,40
pdct-eco3,bench_lone_check_cycles,25
pdct-eco3,bench_owed_check_cycles,7
pdct-eco3,bench_pending_write_check_cycles,171
pdct-eco3,bench_stimulus_digest,2.94009e+09
pdct-eco3,bench_workload_end_ns,46358
pdct-eco3,bench_workload_start_ns,7204
pdct-eco3,cell_area_um2,4705.78
pdct-eco3,core_area_um2,46617.2
pdct-eco3,die_area_um2,48614.5
pdct-eco3,excepted_endpoints,12332
pdct-eco3,exceptions,16
pdct-eco3,hold_slack_ns,0.007527
pdct-eco3,max_delays_ns,1.176
pdct-eco3,period_ns,1.176
pdct-eco3,power_mw,90.767
pdct-eco3,setup_slack_ns,0.073275
pdct-eco3,synth_cells,26589
pdct-eco3,timed_endpoints,28577
pdct-eco3,wire_length_um,430811
pdct-rel16,bench_blocked_expiry_event_rate_mps,792
pdct-rel16,bench_chase_checked_sends,48
pdct-rel16,bench_chase_longest_cycles,14
pdct-rel16,bench_cycles,56136
pdct-rel16,bench_event_rate_mps,766
pdct-rel16,bench_fast_slot_link_event_rate_mps,312
pdct-rel16,bench_fast_slot_link_rate_bound_mps,108
pdct-rel16,bench_fast_slot_longest_stop_cycles,8
pdct-rel16,bench_forced_turn_longest_cycles,0
pdct-rel16,bench_forced_turns_bounded,0
pdct-rel16,bench_forced_turns_waited,0
pdct-rel16,bench_last_tag_credit_longest_gap,2
pdct-rel16,bench_last_tag_credit_sends,3
pdct-rel16,bench_link_loss_check_cycles,34
pdct-rel16,bench_link_loss_llblb_cycles,49
pdct-rel16,bench_lone_check_cycles,25
pdct-rel16,bench_owed_check_cycles,7
pdct-rel16,bench_pending_write_check_cycles,171
pdct-rel16,bench_stimulus_digest,2.94009e+09
pdct-rel16,bench_workload_end_ns,46358
pdct-rel16,bench_workload_start_ns,7204
pdct-rel16,cell_area_um2,4744.07
pdct-rel16,core_area_um2,46617.2
pdct-rel16,die_area_um2,48614.5
pdct-rel16,excepted_endpoints,12332
pdct-rel16,exceptions,16
pdct-rel16,hold_slack_ns,0.007395
pdct-rel16,max_delays_ns,1.176
pdct-rel16,period_ns,1.176
pdct-rel16,power_mw,90.8155
pdct-rel16,setup_slack_ns,0.092835
pdct-rel16,synth_cells,26568
pdct-rel16,timed_endpoints,28577
pdct-rel16,wire_length_um,430190
pdct1g,bench_blocked_expiry_event_rate_mps,931
pdct1g,bench_chase_checked_sends,48
pdct1g,bench_chase_longest_cycles,14
pdct1g,bench_cycles,56170
pdct1g,bench_event_rate_mps,900
pdct1g,bench_fast_slot_link_event_rate_mps,376
pdct1g,bench_fast_slot_link_rate_bound_mps,129
pdct1g,bench_fast_slot_longest_stop_cycles,8
pdct1g,bench_forced_turn_longest_cycles,0
pdct1g,bench_forced_turns_bounded,0
pdct1g,bench_forced_turns_waited,0
pdct1g,bench_last_tag_credit_longest_gap,2
pdct1g,bench_last_tag_credit_sends,3
pdct1g,bench_link_loss_check_cycles,40
pdct1g,bench_lone_check_cycles,25
pdct1g,bench_owed_check_cycles,7
pdct1g,bench_pending_write_check_cycles,171
pdct1g,bench_stimulus_digest,3.07896e+09
pdct1g,bench_workload_end_ns,39445
pdct1g,bench_workload_start_ns,6130
pdct1g,cell_area_um2,4787.17
pdct1g,core_area_um2,46617.2
pdct1g,die_area_um2,48614.5
pdct1g,excepted_endpoints,12332
pdct1g,exceptions,16
pdct1g,hold_slack_ns,0.005388
pdct1g,max_delays_ns,1
pdct1g,period_ns,1
pdct1g,power_mw,107.516
pdct1g,setup_slack_ns,0.068024
pdct1g,synth_cells,26288
pdct1g,timed_endpoints,28577
pdct1g,wire_length_um,425798
pdct1g-eco,bench_blocked_expiry_event_rate_mps,931
pdct1g-eco,bench_chase_checked_sends,48
pdct1g-eco,bench_chase_longest_cycles,14
pdct1g-eco,bench_cycles,56170
pdct1g-eco,bench_event_rate_mps,900
pdct1g-eco,bench_fast_slot_link_event_rate_mps,376
pdct1g-eco,bench_fast_slot_link_rate_bound_mps,129
pdct1g-eco,bench_fast_slot_longest_stop_cycles,8
pdct1g-eco,bench_forced_turn_longest_cycles,0
pdct1g-eco,bench_forced_turns_bounded,0
pdct1g-eco,bench_forced_turns_waited,0
pdct1g-eco,bench_last_tag_credit_longest_gap,2
pdct1g-eco,bench_last_tag_credit_sends,3
pdct1g-eco,bench_link_loss_check_cycles,40
pdct1g-eco,bench_lone_check_cycles,25
pdct1g-eco,bench_owed_check_cycles,7
pdct1g-eco,bench_pending_write_check_cycles,171
pdct1g-eco,bench_stimulus_digest,3.07896e+09
pdct1g-eco,bench_workload_end_ns,39445
pdct1g-eco,bench_workload_start_ns,6130
pdct1g-eco,cell_area_um2,4787.17
pdct1g-eco,core_area_um2,46617.2
pdct1g-eco,die_area_um2,48614.5
pdct1g-eco,excepted_endpoints,12332
pdct1g-eco,exceptions,16
pdct1g-eco,hold_slack_ns,0.005699
pdct1g-eco,max_delays_ns,1
pdct1g-eco,period_ns,1
pdct1g-eco,power_mw,107.516
pdct1g-eco,setup_slack_ns,0.068024
pdct1g-eco,synth_cells,26162
pdct1g-eco,timed_endpoints,28577
pdct1g-eco,wire_length_um,425875
pdct1g-rel16,bench_blocked_expiry_event_rate_mps,931
pdct1g-rel16,bench_chase_checked_sends,48
pdct1g-rel16,bench_chase_longest_cycles,14
pdct1g-rel16,bench_cycles,56170
pdct1g-rel16,bench_event_rate_mps,900
pdct1g-rel16,bench_fast_slot_link_event_rate_mps,367
pdct1g-rel16,bench_fast_slot_link_rate_bound_mps,127
pdct1g-rel16,bench_fast_slot_longest_stop_cycles,8
pdct1g-rel16,bench_forced_turn_longest_cycles,0
pdct1g-rel16,bench_forced_turns_bounded,0
pdct1g-rel16,bench_forced_turns_waited,0
pdct1g-rel16,bench_last_tag_credit_longest_gap,2
pdct1g-rel16,bench_last_tag_credit_sends,3
pdct1g-rel16,bench_link_loss_check_cycles,34
pdct1g-rel16,bench_link_loss_llblb_cycles,49
pdct1g-rel16,bench_lone_check_cycles,25
pdct1g-rel16,bench_owed_check_cycles,7
pdct1g-rel16,bench_pending_write_check_cycles,171
pdct1g-rel16,bench_stimulus_digest,3.07896e+09
pdct1g-rel16,bench_workload_end_ns,39445
pdct1g-rel16,bench_workload_start_ns,6130
pdct1g-rel16,cell_area_um2,4803.06
pdct1g-rel16,core_area_um2,46617.2
pdct1g-rel16,die_area_um2,48614.5
pdct1g-rel16,excepted_endpoints,12332
pdct1g-rel16,exceptions,16
pdct1g-rel16,hold_slack_ns,0.008851
pdct1g-rel16,max_delays_ns,1
pdct1g-rel16,period_ns,1
pdct1g-rel16,power_mw,107.459
pdct1g-rel16,setup_slack_ns,0.085274
pdct1g-rel16,synth_cells,26407
pdct1g-rel16,timed_endpoints,28577
pdct1g-rel16,wire_length_um,424436
pdctc,bench_blocked_expiry_event_rate_mps,792
pdctc,bench_chase_checked_sends,48
pdctc,bench_chase_longest_cycles,14
pdctc,bench_cycles,56136
pdctc,bench_event_rate_mps,766
pdctc,bench_fast_slot_link_event_rate_mps,319
pdctc,bench_fast_slot_link_rate_bound_mps,109
pdctc,bench_fast_slot_longest_stop_cycles,8
pdctc,bench_forced_turn_longest_cycles,0
pdctc,bench_forced_turns_bounded,0
pdctc,bench_forced_turns_waited,0
pdctc,bench_last_tag_credit_longest_gap,2
pdctc,bench_last_tag_credit_sends,3
pdctc,bench_link_loss_check_cycles,40
pdctc,bench_lone_check_cycles,25
pdctc,bench_owed_check_cycles,7
pdctc,bench_pending_write_check_cycles,171
pdctc,bench_stimulus_digest,2.94009e+09
pdctc,bench_workload_end_ns,46358
pdctc,bench_workload_start_ns,7204
pdctc,cell_area_um2,4793.2
pdctc,core_area_um2,36074
pdctc,die_area_um2,37826.4
pdctc,excepted_endpoints,12332
pdctc,exceptions,16
pdctc,hold_slack_ns,0.007552
pdctc,max_delays_ns,1.176
pdctc,period_ns,1.176
pdctc,power_mw,91.0526
pdctc,setup_slack_ns,0.12572
pdctc,synth_cells,26575
pdctc,timed_endpoints,28577
pdctc,wire_length_um,435204
pdctc-eco,bench_blocked_expiry_event_rate_mps,792
pdctc-eco,bench_chase_checked_sends,48
pdctc-eco,bench_chase_longest_cycles,14
pdctc-eco,bench_cycles,56136
pdctc-eco,bench_event_rate_mps,766
pdctc-eco,bench_fast_slot_link_event_rate_mps,319
pdctc-eco,bench_fast_slot_link_rate_bound_mps,109
pdctc-eco,bench_fast_slot_longest_stop_cycles,8
pdctc-eco,bench_forced_turn_longest_cycles,0
pdctc-eco,bench_forced_turns_bounded,0
pdctc-eco,bench_forced_turns_waited,0
pdctc-eco,bench_last_tag_credit_longest_gap,2
pdctc-eco,bench_last_tag_credit_sends,3
pdctc-eco,bench_link_loss_check_cycles,40
pdctc-eco,bench_lone_check_cycles,25
pdctc-eco,bench_owed_check_cycles,7
pdctc-eco,bench_pending_write_check_cycles,171
pdctc-eco,bench_stimulus_digest,2.94009e+09
pdctc-eco,bench_workload_end_ns,46358
pdctc-eco,bench_workload_start_ns,7204
pdctc-eco,cell_area_um2,4793.2
pdctc-eco,core_area_um2,36074
pdctc-eco,die_area_um2,37826.4
pdctc-eco,excepted_endpoints,12332
pdctc-eco,exceptions,16
pdctc-eco,hold_slack_ns,0.007552
pdctc-eco,max_delays_ns,1.176
pdctc-eco,period_ns,1.176
pdctc-eco,power_mw,91.0526
pdctc-eco,setup_slack_ns,0.124212
pdctc-eco,synth_cells,26589
pdctc-eco,timed_endpoints,28577
pdctc-eco,wire_length_um,435276
pdctc-rel16,bench_blocked_expiry_event_rate_mps,792
pdctc-rel16,bench_chase_checked_sends,48
pdctc-rel16,bench_chase_longest_cycles,14
pdctc-rel16,bench_cycles,56136
pdctc-rel16,bench_event_rate_mps,766
pdctc-rel16,bench_fast_slot_link_event_rate_mps,312
pdctc-rel16,bench_fast_slot_link_rate_bound_mps,108
pdctc-rel16,bench_fast_slot_longest_stop_cycles,8
pdctc-rel16,bench_forced_turn_longest_cycles,0
pdctc-rel16,bench_forced_turns_bounded,0
pdctc-rel16,bench_forced_turns_waited,0
pdctc-rel16,bench_last_tag_credit_longest_gap,2
pdctc-rel16,bench_last_tag_credit_sends,3
pdctc-rel16,bench_link_loss_check_cycles,34
pdctc-rel16,bench_link_loss_llblb_cycles,49
pdctc-rel16,bench_lone_check_cycles,25
pdctc-rel16,bench_owed_check_cycles,7
pdctc-rel16,bench_pending_write_check_cycles,171
pdctc-rel16,bench_stimulus_digest,2.94009e+09
pdctc-rel16,bench_workload_end_ns,46358
pdctc-rel16,bench_workload_start_ns,7204
pdctc-rel16,cell_area_um2,4792.46
pdctc-rel16,core_area_um2,36074
pdctc-rel16,die_area_um2,37826.4
pdctc-rel16,excepted_endpoints,12332
pdctc-rel16,exceptions,16
pdctc-rel16,hold_slack_ns,0.008497
pdctc-rel16,max_delays_ns,1.176
pdctc-rel16,period_ns,1.176
pdctc-rel16,power_mw,90.8388
pdctc-rel16,setup_slack_ns,0.08821
pdctc-rel16,synth_cells,26568
pdctc-rel16,timed_endpoints,28577
pdctc-rel16,wire_length_um,427453
