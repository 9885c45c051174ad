name,figure,value
sar_slice,bench_admission_drops,50
sar_slice,bench_beats_taken_after_stray,4
sar_slice,bench_beats_taken_while_held,4
sar_slice,bench_behind_moved_cycles,88
sar_slice,bench_cells_after_short_reset,35
sar_slice,bench_cells_out,4466
sar_slice,bench_closing_cells,1
sar_slice,bench_config_order_cases,112
sar_slice,bench_config_order_cells,7292
sar_slice,bench_config_order_packets,1008
sar_slice,bench_config_order_response_after_release_most,37
sar_slice,bench_config_order_responses_while_held,0
sar_slice,bench_configuration_cuts,3
sar_slice,bench_cycles,19696
sar_slice,bench_discard_bit_clear_cells,62
sar_slice,bench_discarded_whole,7
sar_slice,bench_errors,0
sar_slice,bench_expired_packet_cycles,2009
sar_slice,bench_idle_intake_cells,628
sar_slice,bench_idle_intake_extra_cycles,0
sar_slice,bench_idle_intake_longest_beats,32
sar_slice,bench_idle_intake_packets,124
sar_slice,bench_idle_intake_worst_cycles,31
sar_slice,bench_moved_packet_cycles,8
sar_slice,bench_no_slot_drops,9
sar_slice,bench_packets_delivered,146
sar_slice,bench_packets_sent,18
sar_slice,bench_packets_skipped,2
sar_slice,bench_plane0_drain_at_once_cycles,8
sar_slice,bench_plane0_drain_expired_cycles,209
sar_slice,bench_plane1_drain_at_once_cycles,8
sar_slice,bench_plane1_drain_expired_cycles,209
sar_slice,bench_plane2_drain_at_once_cycles,8
sar_slice,bench_plane2_drain_expired_cycles,209
sar_slice,bench_plane3_drain_at_once_cycles,8
sar_slice,bench_plane3_drain_expired_cycles,209
sar_slice,bench_plane_move_full_first_cycles,8
sar_slice,bench_plane_move_full_rate,1
sar_slice,bench_plane_move_one_cell_first_cycles,1033
sar_slice,bench_plane_move_one_cell_rate,1
sar_slice,bench_plane_move_to_held_first_cycles,8
sar_slice,bench_plane_move_to_held_rate,1
sar_slice,bench_plane_three_at_once_cycles,8
sar_slice,bench_plane_three_cap_wait_cycles,1009
sar_slice,bench_plane_three_drain_expired_cycles,1009
sar_slice,bench_plane_two_at_once_cycles,8
sar_slice,bench_plane_two_expired_cycles,2009
sar_slice,bench_plane_two_wait_cycles,243
sar_slice,bench_reset_ready_cycles,20
sar_slice,bench_rx_free_wait_cycles,22
sar_slice,bench_rx_free_with_chains,16
sar_slice,bench_rx_rate,0.9999
sar_slice,bench_rx_vector_beats,211
sar_slice,bench_rx_vector_packets,9
sar_slice,bench_timeout_first_late,7
sar_slice,bench_timeout_race_late,82
sar_slice,bench_timeout_race_mixed_rounds,7
sar_slice,bench_timeout_race_packets,224
sar_slice,bench_tx_free_held,192
sar_slice,bench_tx_rate,1
sar_slice,bench_tx_vector_cells,205
sar_slice,bench_tx_vector_packets,11
sar_slice,bench_window_cycles,15001
sar_slice,bench_xoff_busy,1
sar_slice,cell_area_um2,14425.6
sar_slice,core_area_um2,45771.1
sar_slice,die_area_um2,46818
sar_slice,excepted_endpoints,1340
sar_slice,exceptions,8
sar_slice,hold_slack_ns,0.00698
sar_slice,max_delays_ns,0.9
sar_slice,period_ns,0.943
sar_slice,power_mw,118.518
sar_slice,setup_slack_ns,0.007088
sar_slice,synth_cells,70091
sar_slice,timed_endpoints,84616
sar_slice,wire_length_um,842468
sar_slice_eco,bench_admission_drops,50
sar_slice_eco,bench_beats_taken_after_stray,4
sar_slice_eco,bench_beats_taken_while_held,4
sar_slice_eco,bench_cells_after_short_reset,35
sar_slice_eco,bench_cells_out,4466
sar_slice_eco,bench_closing_cells,1
sar_slice_eco,bench_cycles,19696
sar_slice_eco,bench_discard_bit_clear_cells,62
sar_slice_eco,bench_discarded_whole,7
sar_slice_eco,bench_errors,0
sar_slice_eco,bench_no_slot_drops,9
sar_slice_eco,bench_packets_delivered,146
sar_slice_eco,bench_packets_sent,18
sar_slice_eco,bench_packets_skipped,2
sar_slice_eco,bench_rx_free_wait_cycles,22
sar_slice_eco,bench_rx_free_with_chains,16
sar_slice_eco,bench_rx_rate,0.9999
sar_slice_eco,bench_rx_vector_beats,211
sar_slice_eco,bench_rx_vector_packets,9
sar_slice_eco,bench_timeout_first_late,7
sar_slice_eco,bench_timeout_race_late,82
sar_slice_eco,bench_timeout_race_mixed_rounds,7
sar_slice_eco,bench_timeout_race_packets,224
sar_slice_eco,bench_tx_free_held,192
sar_slice_eco,bench_tx_rate,1
sar_slice_eco,bench_tx_vector_cells,205
sar_slice_eco,bench_tx_vector_packets,11
sar_slice_eco,bench_window_cycles,15001
sar_slice_eco,bench_xoff_busy,1
sar_slice_eco,cell_area_um2,14342
sar_slice_eco,core_area_um2,45771.1
sar_slice_eco,die_area_um2,46818
sar_slice_eco,excepted_endpoints,1340
sar_slice_eco,exceptions,8
sar_slice_eco,hold_slack_ns,0.007922
sar_slice_eco,max_delays_ns,0.9
sar_slice_eco,period_ns,0.943
sar_slice_eco,power_mw,117.944
sar_slice_eco,setup_slack_ns,0.005091
sar_slice_eco,synth_cells,70493
sar_slice_eco,timed_endpoints,84596
sar_slice_eco,wire_length_um,855477
