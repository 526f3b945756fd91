name,figure,value
dbf_slice,bench_beams_per_cycle,2
dbf_slice,bench_dropped_vectors,0
dbf_slice,bench_psum_latency_cycles,7
dbf_slice,bench_steady_end_ns,663165
dbf_slice,bench_steady_start_ns,328087
dbf_slice,bench_vector_latency_cycles,14
dbf_slice,cell_area_um2,392330
dbf_slice,core_area_um2,3.40272e+06
dbf_slice,die_area_um2,3.43437e+06
dbf_slice,excepted_endpoints,370
dbf_slice,exceptions,14
dbf_slice,hold_slack_ns,0.066078
dbf_slice,max_delays_ns,46.666
dbf_slice,period_ns,6.666
dbf_slice,power_mw,89.6482
dbf_slice,setup_slack_ns,0.602892
dbf_slice,synth_cells,5097
dbf_slice,timed_endpoints,14727
dbf_slice,wire_length_um,2.39544e+06
dbf_slice_167,bench_beams_per_cycle,2
dbf_slice_167,bench_dropped_vectors,0
dbf_slice_167,bench_psum_latency_cycles,7
dbf_slice_167,bench_steady_end_ns,660640
dbf_slice_167,bench_steady_start_ns,328087
dbf_slice_167,bench_vector_latency_cycles,14
dbf_slice_167,cell_area_um2,401538
dbf_slice_167,core_area_um2,3.40272e+06
dbf_slice_167,die_area_um2,3.43437e+06
dbf_slice_167,excepted_endpoints,370
dbf_slice_167,exceptions,14
dbf_slice_167,hold_slack_ns,0.0501
dbf_slice_167,max_delays_ns,46
dbf_slice_167,period_ns,6
dbf_slice_167,power_mw,100.188
dbf_slice_167,setup_slack_ns,0.038405
dbf_slice_167,synth_cells,5415
dbf_slice_167,timed_endpoints,15007
dbf_slice_167,wire_length_um,2.45151e+06
dbf_slice_cancel,bench_beams_per_cycle,2
dbf_slice_cancel,bench_dropped_vectors,0
dbf_slice_cancel,bench_psum_latency_cycles,7
dbf_slice_cancel,bench_steady_end_ns,663165
dbf_slice_cancel,bench_steady_start_ns,328087
dbf_slice_cancel,bench_vector_latency_cycles,14
dbf_slice_cancel,cell_area_um2,386670
dbf_slice_cancel,core_area_um2,3.40272e+06
dbf_slice_cancel,die_area_um2,3.43437e+06
dbf_slice_cancel,excepted_endpoints,370
dbf_slice_cancel,exceptions,14
dbf_slice_cancel,hold_slack_ns,0.081586
dbf_slice_cancel,max_delays_ns,46.666
dbf_slice_cancel,period_ns,6.666
dbf_slice_cancel,power_mw,186.834
dbf_slice_cancel,setup_slack_ns,0.422711
dbf_slice_cancel,synth_cells,5421
dbf_slice_cancel,timed_endpoints,15007
dbf_slice_cancel,wire_length_um,2.45664e+06
dbf_slice_eco,bench_beams_per_cycle,2
dbf_slice_eco,bench_dropped_vectors,0
dbf_slice_eco,bench_psum_latency_cycles,7
dbf_slice_eco,bench_steady_end_ns,663165
dbf_slice_eco,bench_steady_start_ns,328087
dbf_slice_eco,bench_vector_latency_cycles,14
dbf_slice_eco,cell_area_um2,401235
dbf_slice_eco,core_area_um2,3.40272e+06
dbf_slice_eco,die_area_um2,3.43437e+06
dbf_slice_eco,excepted_endpoints,370
dbf_slice_eco,exceptions,14
dbf_slice_eco,hold_slack_ns,0.058956
dbf_slice_eco,max_delays_ns,46.666
dbf_slice_eco,period_ns,6.666
dbf_slice_eco,power_mw,90.3192
dbf_slice_eco,setup_slack_ns,0.194722
dbf_slice_eco,synth_cells,5415
dbf_slice_eco,timed_endpoints,15007
dbf_slice_eco,wire_length_um,2.45033e+06
dbf_slice_l1,bench_beams_per_cycle,1
dbf_slice_l1,bench_dropped_vectors,0
dbf_slice_l1,bench_psum_latency_cycles,7
dbf_slice_l1,bench_steady_end_ns,669818
dbf_slice_l1,bench_steady_start_ns,328087
dbf_slice_l1,bench_vector_latency_cycles,14
dbf_slice_l1,cell_area_um2,266016
dbf_slice_l1,core_area_um2,2.74772e+06
dbf_slice_l1,die_area_um2,2.77614e+06
dbf_slice_l1,excepted_endpoints,370
dbf_slice_l1,exceptions,14
dbf_slice_l1,hold_slack_ns,0.040597
dbf_slice_l1,max_delays_ns,46.666
dbf_slice_l1,period_ns,6.666
dbf_slice_l1,power_mw,80.7338
dbf_slice_l1,setup_slack_ns,0.465343
dbf_slice_l1,synth_cells,5664
dbf_slice_l1,timed_endpoints,13541
dbf_slice_l1,wire_length_um,1.74067e+06
dbf_slice_lp,bench_beams_per_cycle,2
dbf_slice_lp,bench_dropped_vectors,0
dbf_slice_lp,bench_psum_latency_cycles,7
dbf_slice_lp,bench_steady_end_ns,663165
dbf_slice_lp,bench_steady_start_ns,328087
dbf_slice_lp,bench_vector_latency_cycles,14
dbf_slice_lp,cell_area_um2,386670
dbf_slice_lp,core_area_um2,3.40272e+06
dbf_slice_lp,die_area_um2,3.43437e+06
dbf_slice_lp,excepted_endpoints,370
dbf_slice_lp,exceptions,14
dbf_slice_lp,hold_slack_ns,0.081548
dbf_slice_lp,max_delays_ns,46.666
dbf_slice_lp,period_ns,6.666
dbf_slice_lp,power_mw,186.83
dbf_slice_lp,setup_slack_ns,0.424456
dbf_slice_lp,synth_cells,5415
dbf_slice_lp,timed_endpoints,15007
dbf_slice_lp,wire_length_um,2.45353e+06
dbf_slice_sp,bench_beams_per_cycle,1
dbf_slice_sp,bench_dropped_vectors,0
dbf_slice_sp,bench_psum_latency_cycles,7
dbf_slice_sp,bench_steady_end_ns,751736
dbf_slice_sp,bench_steady_start_ns,369047
dbf_slice_sp,bench_vector_latency_cycles,14
dbf_slice_sp,cell_area_um2,332549
dbf_slice_sp,core_area_um2,2.0065e+06
dbf_slice_sp,die_area_um2,2.03083e+06
dbf_slice_sp,excepted_endpoints,370
dbf_slice_sp,exceptions,14
dbf_slice_sp,hold_slack_ns,0.071239
dbf_slice_sp,max_delays_ns,46.666
dbf_slice_sp,period_ns,6.666
dbf_slice_sp,power_mw,84.6834
dbf_slice_sp,setup_slack_ns,0.581399
dbf_slice_sp,synth_cells,5794
dbf_slice_sp,timed_endpoints,13285
dbf_slice_sp,wire_length_um,1.56383e+06
dbf_tile,cell_area_um2,188197
dbf_tile,core_area_um2,276500
dbf_tile,die_area_um2,284527
dbf_tile,excepted_endpoints,0
dbf_tile,exceptions,4
dbf_tile,hold_slack_ns,0.097953
dbf_tile,period_ns,6.666
dbf_tile,power_mw,12.4267
dbf_tile,setup_slack_ns,0.268062
dbf_tile,synth_cells,11563
dbf_tile,timed_endpoints,4864
dbf_tile,wire_length_um,515483
dbf_tile_167,cell_area_um2,188255
dbf_tile_167,core_area_um2,276500
dbf_tile_167,die_area_um2,284527
dbf_tile_167,excepted_endpoints,0
dbf_tile_167,exceptions,4
dbf_tile_167,hold_slack_ns,0.097897
dbf_tile_167,period_ns,6
dbf_tile_167,power_mw,13.8124
dbf_tile_167,setup_slack_ns,0.07065
dbf_tile_167,synth_cells,11563
dbf_tile_167,timed_endpoints,4864
dbf_tile_167,wire_length_um,515578
dbf_tile_l1,bench_steady_end_ns,16175
dbf_tile_l1,bench_steady_start_ns,177
dbf_tile_l1,cell_area_um2,98355
dbf_tile_l1,core_area_um2,144778
dbf_tile_l1,die_area_um2,149942
dbf_tile_l1,excepted_endpoints,0
dbf_tile_l1,exceptions,4
dbf_tile_l1,hold_slack_ns,0.036844
dbf_tile_l1,period_ns,6.666
dbf_tile_l1,power_mw,11.2012
dbf_tile_l1,setup_slack_ns,0.303191
dbf_tile_l1,synth_cells,5914
dbf_tile_l1,timed_endpoints,2598
dbf_tile_l1,wire_length_um,233103
dbf_tile_lp,bench_steady_end_ns,16122
dbf_tile_lp,bench_steady_start_ns,123
dbf_tile_lp,cell_area_um2,188612
dbf_tile_lp,core_area_um2,276500
dbf_tile_lp,die_area_um2,284527
dbf_tile_lp,excepted_endpoints,0
dbf_tile_lp,exceptions,4
dbf_tile_lp,hold_slack_ns,0.091818
dbf_tile_lp,period_ns,6.666
dbf_tile_lp,power_mw,22.3025
dbf_tile_lp,setup_slack_ns,0.269864
dbf_tile_lp,synth_cells,11563
dbf_tile_lp,timed_endpoints,4864
dbf_tile_lp,wire_length_um,516440
dbf_tile_sp,bench_steady_end_ns,16175
dbf_tile_sp,bench_steady_start_ns,177
dbf_tile_sp,cell_area_um2,98536.4
dbf_tile_sp,core_area_um2,144916
dbf_tile_sp,die_area_um2,149688
dbf_tile_sp,excepted_endpoints,0
dbf_tile_sp,exceptions,4
dbf_tile_sp,hold_slack_ns,0.054768
dbf_tile_sp,period_ns,6.666
dbf_tile_sp,power_mw,11.2986
dbf_tile_sp,setup_slack_ns,0.262803
dbf_tile_sp,synth_cells,5914
dbf_tile_sp,timed_endpoints,2598
dbf_tile_sp,wire_length_um,223358
