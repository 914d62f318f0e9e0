name,figure,value
pohang_frc,bench_frame_cycles,128
pohang_frc,bench_lanes,8
pohang_frc,bench_latency_cycles,9
pohang_frc,bench_passthrough_cycles,2
pohang_frc,bench_window_end_ns,39450.5
pohang_frc,bench_window_start_ns,38475.4
pohang_frc,cell_area_um2,6261.32
pohang_frc,core_area_um2,18383.5
pohang_frc,die_area_um2,19475.2
pohang_frc,excepted_endpoints,320
pohang_frc,exceptions,10
pohang_frc,frame_cycles_over_ideal,0
pohang_frc,hold_slack_ns,0.009797
pohang_frc,max_delays_ns,0.94117
pohang_frc,period_ns,0.94117
pohang_frc,power_mw,111.954
pohang_frc,setup_slack_ns,0.037505
pohang_frc,synth_cells,33799
pohang_frc,timed_endpoints,29990
pohang_frc,wire_length_um,315204
pohang_frc_metal_eco,bench_acc_saturated_cycles,2
pohang_frc_metal_eco,bench_frame_cycles,128
pohang_frc_metal_eco,bench_lanes,8
pohang_frc_metal_eco,bench_latency_cycles,9
pohang_frc_metal_eco,bench_out_saturated_cycles,1
pohang_frc_metal_eco,bench_passthrough_cycles,2
pohang_frc_metal_eco,bench_window_end_ns,39450.5
pohang_frc_metal_eco,bench_window_start_ns,38475.4
pohang_frc_metal_eco,cell_area_um2,6261.32
pohang_frc_metal_eco,core_area_um2,18383.5
pohang_frc_metal_eco,die_area_um2,19475.2
pohang_frc_metal_eco,excepted_endpoints,320
pohang_frc_metal_eco,exceptions,10
pohang_frc_metal_eco,frame_cycles_over_ideal,0
pohang_frc_metal_eco,hold_slack_ns,0.009576
pohang_frc_metal_eco,max_delays_ns,0.94117
pohang_frc_metal_eco,period_ns,0.94117
pohang_frc_metal_eco,power_mw,112.012
pohang_frc_metal_eco,setup_slack_ns,0.037503
pohang_frc_metal_eco,synth_cells,33695
pohang_frc_metal_eco,timed_endpoints,30046
pohang_frc_metal_eco,wire_length_um,318857
