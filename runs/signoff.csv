name,figure,value
pohang_frc,bench_acc_saturated_cycles,2
pohang_frc,bench_frame_cycles,128
pohang_frc,bench_lanes,8
pohang_frc,bench_latency_cycles,9
pohang_frc,bench_out_saturated_cycles,1
pohang_frc,bench_passthrough_cycles,2
pohang_frc,bench_window_end_ns,38054.8
pohang_frc,bench_window_start_ns,37135.4
pohang_frc,cell_area_um2,6371.33
pohang_frc,core_area_um2,14865.7
pohang_frc,die_area_um2,15848.9
pohang_frc,excepted_endpoints,320
pohang_frc,exceptions,10
pohang_frc,frame_cycles_over_ideal,0
pohang_frc,hold_slack_ns,0.007334
pohang_frc,max_delays_ns,0.88888
pohang_frc,period_ns,0.88888
pohang_frc,power_mw,149.89
pohang_frc,setup_slack_ns,0.028062
pohang_frc,synth_cells,34397
pohang_frc,timed_endpoints,30238
pohang_frc,wire_length_um,306058
pohang_frc_rehearsal,bench_acc_saturated_cycles,2
pohang_frc_rehearsal,bench_frame_cycles,128
pohang_frc_rehearsal,bench_lanes,8
pohang_frc_rehearsal,bench_latency_cycles,9
pohang_frc_rehearsal,bench_out_saturated_cycles,1
pohang_frc_rehearsal,bench_passthrough_cycles,2
pohang_frc_rehearsal,bench_window_end_ns,38054.8
pohang_frc_rehearsal,bench_window_start_ns,37135.4
pohang_frc_rehearsal,cell_area_um2,6371.33
pohang_frc_rehearsal,core_area_um2,14865.7
pohang_frc_rehearsal,die_area_um2,15848.9
pohang_frc_rehearsal,excepted_endpoints,320
pohang_frc_rehearsal,exceptions,10
pohang_frc_rehearsal,frame_cycles_over_ideal,0
pohang_frc_rehearsal,hold_slack_ns,0.007555
pohang_frc_rehearsal,max_delays_ns,0.88888
pohang_frc_rehearsal,period_ns,0.88888
pohang_frc_rehearsal,power_mw,149.89
pohang_frc_rehearsal,setup_slack_ns,0.028053
pohang_frc_rehearsal,synth_cells,34397
pohang_frc_rehearsal,timed_endpoints,30242
pohang_frc_rehearsal,wire_length_um,306073
