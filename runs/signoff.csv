name,figure,value
rmsc,bench_latency_cycles,28
rmsc,bench_line_cycles,4112
rmsc,bench_row_pixels,4096
rmsc,bench_vblank_lines,5
rmsc,cell_area_um2,3387.74
rmsc,core_area_um2,56464.4
rmsc,die_area_um2,57504.6
rmsc,excepted_endpoints,1248
rmsc,exceptions,8
rmsc,frame_time_us,23704.5
rmsc,hold_slack_ns,-0.014067
rmsc,max_delays_ns,10.941
rmsc,period_ns,0.941
rmsc,power_mw,49.3942
rmsc,setup_slack_ns,0.067152
rmsc,synth_cells,20491
rmsc,timed_endpoints,20077
rmsc,wire_length_um,172736
rmsc_1200,bench_latency_cycles,28
rmsc_1200,bench_line_cycles,4112
rmsc_1200,bench_row_pixels,4096
rmsc_1200,bench_vblank_lines,5
rmsc_1200,cell_area_um2,3508.88
rmsc_1200,core_area_um2,56464.4
rmsc_1200,die_area_um2,57504.6
rmsc_1200,excepted_endpoints,1248
rmsc_1200,exceptions,8
rmsc_1200,frame_time_us,20979.6
rmsc_1200,hold_slack_ns,0.013064
rmsc_1200,max_delays_ns,10.833
rmsc_1200,period_ns,0.833
rmsc_1200,power_mw,55.5556
rmsc_1200,setup_slack_ns,0.054062
rmsc_1200,synth_cells,20677
rmsc_1200,timed_endpoints,20032
rmsc_1200,wire_length_um,170203
rmsc_1200_base2,bench_latency_cycles,28
rmsc_1200_base2,bench_line_cycles,4112
rmsc_1200_base2,bench_row_pixels,4096
rmsc_1200_base2,bench_vblank_lines,5
rmsc_1200_base2,cell_area_um2,3474.18
rmsc_1200_base2,core_area_um2,56464.4
rmsc_1200_base2,die_area_um2,57504.6
rmsc_1200_base2,excepted_endpoints,1248
rmsc_1200_base2,exceptions,8
rmsc_1200_base2,frame_time_us,20979.9
rmsc_1200_base2,hold_slack_ns,0.00982
rmsc_1200_base2,max_delays_ns,10.833
rmsc_1200_base2,period_ns,0.833
rmsc_1200_base2,power_mw,54.143
rmsc_1200_base2,setup_slack_ns,0.0494
rmsc_1200_base2,synth_cells,20813
rmsc_1200_base2,timed_endpoints,20087
rmsc_1200_base2,wire_length_um,175992
rmsc_1200_base2_m1,bench_latency_cycles,28
rmsc_1200_base2_m1,bench_line_cycles,4112
rmsc_1200_base2_m1,bench_row_pixels,4096
rmsc_1200_base2_m1,bench_vblank_lines,5
rmsc_1200_base2_m1,cell_area_um2,3474.18
rmsc_1200_base2_m1,core_area_um2,56464.4
rmsc_1200_base2_m1,die_area_um2,57504.6
rmsc_1200_base2_m1,excepted_endpoints,1248
rmsc_1200_base2_m1,exceptions,8
rmsc_1200_base2_m1,frame_time_us,20979.9
rmsc_1200_base2_m1,hold_slack_ns,0.00982
rmsc_1200_base2_m1,max_delays_ns,10.833
rmsc_1200_base2_m1,period_ns,0.833
rmsc_1200_base2_m1,power_mw,54.1431
rmsc_1200_base2_m1,setup_slack_ns,0.0494
rmsc_1200_base2_m1,synth_cells,20956
rmsc_1200_base2_m1,timed_endpoints,20087
rmsc_1200_base2_m1,wire_length_um,176012
rmsc_1200_metal,bench_latency_cycles,28
rmsc_1200_metal,bench_line_cycles,4112
rmsc_1200_metal,bench_row_pixels,4096
rmsc_1200_metal,bench_vblank_lines,5
rmsc_1200_metal,cell_area_um2,3588.18
rmsc_1200_metal,core_area_um2,56464.4
rmsc_1200_metal,die_area_um2,57504.6
rmsc_1200_metal,excepted_endpoints,1248
rmsc_1200_metal,exceptions,8
rmsc_1200_metal,frame_time_us,20979.9
rmsc_1200_metal,hold_slack_ns,0.013081
rmsc_1200_metal,max_delays_ns,10.833
rmsc_1200_metal,period_ns,0.833
rmsc_1200_metal,power_mw,55.5626
rmsc_1200_metal,setup_slack_ns,0.054123
rmsc_1200_metal,synth_cells,20541
rmsc_1200_metal,timed_endpoints,20036
rmsc_1200_metal,wire_length_um,172290
rmsc_1200_spare,bench_latency_cycles,28
rmsc_1200_spare,bench_line_cycles,4112
rmsc_1200_spare,bench_row_pixels,4096
rmsc_1200_spare,bench_vblank_lines,5
rmsc_1200_spare,cell_area_um2,3588.18
rmsc_1200_spare,core_area_um2,56464.4
rmsc_1200_spare,die_area_um2,57504.6
rmsc_1200_spare,excepted_endpoints,1248
rmsc_1200_spare,exceptions,8
rmsc_1200_spare,frame_time_us,20979.9
rmsc_1200_spare,hold_slack_ns,0.013072
rmsc_1200_spare,max_delays_ns,10.833
rmsc_1200_spare,period_ns,0.833
rmsc_1200_spare,power_mw,55.5599
rmsc_1200_spare,setup_slack_ns,0.054049
rmsc_1200_spare,synth_cells,20594
rmsc_1200_spare,timed_endpoints,20032
rmsc_1200_spare,wire_length_um,171815
rmsc_1200_spare_m1,bench_latency_cycles,28
rmsc_1200_spare_m1,bench_line_cycles,4112
rmsc_1200_spare_m1,bench_row_pixels,4096
rmsc_1200_spare_m1,bench_vblank_lines,5
rmsc_1200_spare_m1,cell_area_um2,3588.18
rmsc_1200_spare_m1,core_area_um2,56464.4
rmsc_1200_spare_m1,die_area_um2,57504.6
rmsc_1200_spare_m1,excepted_endpoints,1248
rmsc_1200_spare_m1,exceptions,8
rmsc_1200_spare_m1,frame_time_us,20979.9
rmsc_1200_spare_m1,hold_slack_ns,0.013072
rmsc_1200_spare_m1,max_delays_ns,10.833
rmsc_1200_spare_m1,period_ns,0.833
rmsc_1200_spare_m1,power_mw,55.5599
rmsc_1200_spare_m1,setup_slack_ns,0.054049
rmsc_1200_spare_m1,synth_cells,21068
rmsc_1200_spare_m1,timed_endpoints,20032
rmsc_1200_spare_m1,wire_length_um,171822
rmsc_eco,bench_latency_cycles,28
rmsc_eco,bench_line_cycles,4112
rmsc_eco,bench_row_pixels,4096
rmsc_eco,bench_vblank_lines,5
rmsc_eco,cell_area_um2,3394.95
rmsc_eco,core_area_um2,56464.4
rmsc_eco,die_area_um2,57504.6
rmsc_eco,excepted_endpoints,1248
rmsc_eco,exceptions,8
rmsc_eco,frame_time_us,23704.5
rmsc_eco,hold_slack_ns,0.008216
rmsc_eco,max_delays_ns,10.941
rmsc_eco,period_ns,0.941
rmsc_eco,power_mw,49.3943
rmsc_eco,setup_slack_ns,0.067152
rmsc_eco,synth_cells,20410
rmsc_eco,timed_endpoints,20077
rmsc_eco,wire_length_um,173009
rmsc_metal,bench_latency_cycles,28
rmsc_metal,bench_line_cycles,4112
rmsc_metal,bench_row_pixels,4096
rmsc_metal,bench_vblank_lines,5
rmsc_metal,cell_area_um2,3474.44
rmsc_metal,core_area_um2,56464.4
rmsc_metal,die_area_um2,57504.6
rmsc_metal,excepted_endpoints,1248
rmsc_metal,exceptions,8
rmsc_metal,frame_time_us,23704.5
rmsc_metal,hold_slack_ns,0.008335
rmsc_metal,max_delays_ns,10.941
rmsc_metal,period_ns,0.941
rmsc_metal,power_mw,49.3988
rmsc_metal,setup_slack_ns,0.067183
rmsc_metal,synth_cells,20567
rmsc_metal,timed_endpoints,20081
rmsc_metal,wire_length_um,175319
rmsc_spare,bench_latency_cycles,28
rmsc_spare,bench_line_cycles,4112
rmsc_spare,bench_row_pixels,4096
rmsc_spare,bench_vblank_lines,5
rmsc_spare,cell_area_um2,3474.44
rmsc_spare,core_area_um2,56464.4
rmsc_spare,die_area_um2,57504.6
rmsc_spare,excepted_endpoints,1248
rmsc_spare,exceptions,8
rmsc_spare,frame_time_us,23704.5
rmsc_spare,hold_slack_ns,0.008139
rmsc_spare,max_delays_ns,10.941
rmsc_spare,period_ns,0.941
rmsc_spare,power_mw,49.3955
rmsc_spare,setup_slack_ns,0.067152
rmsc_spare,synth_cells,21445
rmsc_spare,timed_endpoints,20077
rmsc_spare,wire_length_um,174838
rmsc_spare_m1,bench_latency_cycles,28
rmsc_spare_m1,bench_line_cycles,4112
rmsc_spare_m1,bench_row_pixels,4096
rmsc_spare_m1,bench_vblank_lines,5
rmsc_spare_m1,cell_area_um2,3474.44
rmsc_spare_m1,core_area_um2,56464.4
rmsc_spare_m1,die_area_um2,57504.6
rmsc_spare_m1,excepted_endpoints,1248
rmsc_spare_m1,exceptions,8
rmsc_spare_m1,frame_time_us,23704.5
rmsc_spare_m1,hold_slack_ns,0.008139
rmsc_spare_m1,max_delays_ns,10.941
rmsc_spare_m1,period_ns,0.941
rmsc_spare_m1,power_mw,49.3955
rmsc_spare_m1,setup_slack_ns,0.067152
rmsc_spare_m1,synth_cells,20690
rmsc_spare_m1,timed_endpoints,20077
rmsc_spare_m1,wire_length_um,174850
rmsc_tall,bench_latency_cycles,28
rmsc_tall,bench_line_cycles,4112
rmsc_tall,bench_row_pixels,4096
rmsc_tall,bench_vblank_lines,5
rmsc_tall,cell_area_um2,3409.17
rmsc_tall,core_area_um2,56486.9
rmsc_tall,die_area_um2,57527.4
rmsc_tall,excepted_endpoints,1248
rmsc_tall,exceptions,8
rmsc_tall,frame_time_us,23704.5
rmsc_tall,hold_slack_ns,0.007554
rmsc_tall,max_delays_ns,10.941
rmsc_tall,period_ns,0.941
rmsc_tall,power_mw,48.5275
rmsc_tall,setup_slack_ns,0.050242
rmsc_tall,synth_cells,20640
rmsc_tall,timed_endpoints,20037
rmsc_tall,wire_length_um,162811
rmsc_tall_m1,bench_latency_cycles,28
rmsc_tall_m1,bench_line_cycles,4112
rmsc_tall_m1,bench_row_pixels,4096
rmsc_tall_m1,bench_vblank_lines,5
rmsc_tall_m1,cell_area_um2,3409.17
rmsc_tall_m1,core_area_um2,56486.9
rmsc_tall_m1,die_area_um2,57527.4
rmsc_tall_m1,excepted_endpoints,1248
rmsc_tall_m1,exceptions,8
rmsc_tall_m1,frame_time_us,23704.5
rmsc_tall_m1,hold_slack_ns,0.007552
rmsc_tall_m1,max_delays_ns,10.941
rmsc_tall_m1,period_ns,0.941
rmsc_tall_m1,power_mw,48.5276
rmsc_tall_m1,setup_slack_ns,0.050238
rmsc_tall_m1,synth_cells,20575
rmsc_tall_m1,timed_endpoints,20037
rmsc_tall_m1,wire_length_um,162845
