name,figure,value
evt_tile,bench_case_match_opposite_bank_cycles_per_issue,2.55
evt_tile,bench_case_match_same_bank_cycles_per_issue,3.55
evt_tile,bench_cycles,3863
evt_tile,bench_mul64_stream_cycles_per_operation,3.389
evt_tile,bench_opposite_bank_cycles_per_issue,2.55
evt_tile,bench_same_bank_cycles_per_issue,3.55
evt_tile,bench_sustained_ops_per_cycle,3.976
evt_tile,bench_tile_cycles_case_match,4
evt_tile,bench_tile_cycles_max,4
evt_tile,bench_tile_cycles_mul32,6
evt_tile,bench_tile_cycles_mul64,8
evt_tile,bench_virus_cycles,17105
evt_tile,bench_virus_end_ns,20273
evt_tile,bench_virus_ops_per_cycle,3.966
evt_tile,bench_virus_start_ns,4724.53
evt_tile,bench_wakeup_cycles_first_entry,9
evt_tile,bench_wakeup_cycles_other_pair_bank_from_port_0,12
evt_tile,bench_wakeup_cycles_other_pair_bank_from_port_5,12
evt_tile,bench_wakeup_cycles_other_pair_extra_from_port_0,3
evt_tile,bench_wakeup_cycles_other_pair_extra_from_port_5,3
evt_tile,bench_wakeup_cycles_own_bank_from_port_0,9
evt_tile,bench_wakeup_cycles_own_bank_from_port_5,9
evt_tile,bench_wakeup_cycles_second_entry,10
evt_tile,bench_wakeup_cycles_shared_bank,10
evt_tile,bench_wakeup_cycles_shared_bank_second_entry,11
evt_tile,bench_wakeup_cycles_third_entry,11
evt_tile,cell_area_um2,4599.63
evt_tile,core_area_um2,7056.14
evt_tile,die_area_um2,7446.88
evt_tile,excepted_endpoints,36
evt_tile,exceptions,8
evt_tile,hold_slack_ns,0.014144
evt_tile,max_delays_ns,1.059
evt_tile,period_ns,0.909
evt_tile,power_mw,5.92524
evt_tile,setup_slack_ns,0.021822
evt_tile,synth_cells,23270
evt_tile,timed_endpoints,27220
evt_tile,wire_length_um,198394
evt_tile-case_match,bench_case_match_opposite_bank_cycles_per_issue,2.55
evt_tile-case_match,bench_case_match_same_bank_cycles_per_issue,3.55
evt_tile-case_match,bench_cycles,3863
evt_tile-case_match,bench_mul64_stream_cycles_per_operation,3.389
evt_tile-case_match,bench_opposite_bank_cycles_per_issue,2.55
evt_tile-case_match,bench_same_bank_cycles_per_issue,3.55
evt_tile-case_match,bench_sustained_ops_per_cycle,3.976
evt_tile-case_match,bench_tile_cycles_case_match,4
evt_tile-case_match,bench_tile_cycles_max,4
evt_tile-case_match,bench_tile_cycles_mul32,6
evt_tile-case_match,bench_tile_cycles_mul64,8
evt_tile-case_match,bench_virus_cycles,17105
evt_tile-case_match,bench_virus_end_ns,20273
evt_tile-case_match,bench_virus_ops_per_cycle,3.966
evt_tile-case_match,bench_virus_start_ns,4724.53
evt_tile-case_match,bench_wakeup_cycles_first_entry,9
evt_tile-case_match,bench_wakeup_cycles_other_pair_bank_from_port_0,12
evt_tile-case_match,bench_wakeup_cycles_other_pair_bank_from_port_5,12
evt_tile-case_match,bench_wakeup_cycles_other_pair_extra_from_port_0,3
evt_tile-case_match,bench_wakeup_cycles_other_pair_extra_from_port_5,3
evt_tile-case_match,bench_wakeup_cycles_own_bank_from_port_0,9
evt_tile-case_match,bench_wakeup_cycles_own_bank_from_port_5,9
evt_tile-case_match,bench_wakeup_cycles_second_entry,10
evt_tile-case_match,bench_wakeup_cycles_shared_bank,10
evt_tile-case_match,bench_wakeup_cycles_shared_bank_second_entry,11
evt_tile-case_match,bench_wakeup_cycles_third_entry,11
evt_tile-case_match,cell_area_um2,4644.97
evt_tile-case_match,core_area_um2,7056.14
evt_tile-case_match,die_area_um2,7446.88
evt_tile-case_match,excepted_endpoints,36
evt_tile-case_match,exceptions,8
evt_tile-case_match,hold_slack_ns,0.014314
evt_tile-case_match,max_delays_ns,1.059
evt_tile-case_match,period_ns,0.909
evt_tile-case_match,power_mw,5.99964
evt_tile-case_match,setup_slack_ns,0.019181
evt_tile-case_match,synth_cells,23271
evt_tile-case_match,timed_endpoints,27220
evt_tile-case_match,wire_length_um,201784
evt_top,bench_case_match_opposite_bank_cycles_per_issue,2.55
evt_top,bench_case_match_same_bank_cycles_per_issue,3.55
evt_top,bench_cycles,3863
evt_top,bench_mul64_stream_cycles_per_operation,3.389
evt_top,bench_opposite_bank_cycles_per_issue,2.55
evt_top,bench_same_bank_cycles_per_issue,3.55
evt_top,bench_sustained_ops_per_cycle,3.976
evt_top,bench_tile_cycles_case_match,4
evt_top,bench_tile_cycles_max,4
evt_top,bench_tile_cycles_mul32,6
evt_top,bench_tile_cycles_mul64,8
evt_top,bench_virus_cycles,17105
evt_top,bench_virus_end_ns,20273
evt_top,bench_virus_ops_per_cycle,3.966
evt_top,bench_virus_start_ns,4724.53
evt_top,bench_wakeup_cycles_first_entry,9
evt_top,bench_wakeup_cycles_other_pair_bank_from_port_0,12
evt_top,bench_wakeup_cycles_other_pair_bank_from_port_5,12
evt_top,bench_wakeup_cycles_other_pair_extra_from_port_0,3
evt_top,bench_wakeup_cycles_other_pair_extra_from_port_5,3
evt_top,bench_wakeup_cycles_own_bank_from_port_0,9
evt_top,bench_wakeup_cycles_own_bank_from_port_5,9
evt_top,bench_wakeup_cycles_second_entry,10
evt_top,bench_wakeup_cycles_shared_bank,10
evt_top,bench_wakeup_cycles_shared_bank_second_entry,11
evt_top,bench_wakeup_cycles_third_entry,11
evt_top,cell_area_um2,26480.7
evt_top,core_area_um2,136068
evt_top,die_area_um2,140320
evt_top,excepted_endpoints,200
evt_top,exceptions,9
evt_top,hold_slack_ns,0.009591
evt_top,max_delays_ns,1.668
evt_top,period_ns,0.909
evt_top,power_mw,214.929
evt_top,setup_slack_ns,0.014182
evt_top,synth_cells,119079
evt_top,timed_endpoints,141340
evt_top,wire_length_um,2.31671e+06
evt_top-case_match,bench_case_match_opposite_bank_cycles_per_issue,2.55
evt_top-case_match,bench_case_match_same_bank_cycles_per_issue,3.55
evt_top-case_match,bench_cycles,3863
evt_top-case_match,bench_mul64_stream_cycles_per_operation,3.389
evt_top-case_match,bench_opposite_bank_cycles_per_issue,2.55
evt_top-case_match,bench_same_bank_cycles_per_issue,3.55
evt_top-case_match,bench_sustained_ops_per_cycle,3.976
evt_top-case_match,bench_tile_cycles_case_match,4
evt_top-case_match,bench_tile_cycles_max,4
evt_top-case_match,bench_tile_cycles_mul32,6
evt_top-case_match,bench_tile_cycles_mul64,8
evt_top-case_match,bench_virus_cycles,17105
evt_top-case_match,bench_virus_end_ns,20273
evt_top-case_match,bench_virus_ops_per_cycle,3.966
evt_top-case_match,bench_virus_start_ns,4724.53
evt_top-case_match,bench_wakeup_cycles_first_entry,9
evt_top-case_match,bench_wakeup_cycles_other_pair_bank_from_port_0,12
evt_top-case_match,bench_wakeup_cycles_other_pair_bank_from_port_5,12
evt_top-case_match,bench_wakeup_cycles_other_pair_extra_from_port_0,3
evt_top-case_match,bench_wakeup_cycles_other_pair_extra_from_port_5,3
evt_top-case_match,bench_wakeup_cycles_own_bank_from_port_0,9
evt_top-case_match,bench_wakeup_cycles_own_bank_from_port_5,9
evt_top-case_match,bench_wakeup_cycles_second_entry,10
evt_top-case_match,bench_wakeup_cycles_shared_bank,10
evt_top-case_match,bench_wakeup_cycles_shared_bank_second_entry,11
evt_top-case_match,bench_wakeup_cycles_third_entry,11
evt_top-case_match,cell_area_um2,26464
evt_top-case_match,core_area_um2,136068
evt_top-case_match,die_area_um2,140320
evt_top-case_match,excepted_endpoints,200
evt_top-case_match,exceptions,9
evt_top-case_match,hold_slack_ns,0.009117
evt_top-case_match,max_delays_ns,1.668
evt_top-case_match,period_ns,0.909
evt_top-case_match,power_mw,215.362
evt_top-case_match,setup_slack_ns,0.009445
evt_top-case_match,synth_cells,118649
evt_top-case_match,timed_endpoints,141340
evt_top-case_match,wire_length_um,2.30866e+06
