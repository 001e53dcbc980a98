name,figure,value
ldc_partition,bench_cycles,816461
ldc_partition,bench_face_px_per_cycle,0.41
ldc_partition,bench_peak_px_per_cycle,0.9676
ldc_partition,cell_area_um2,1.1004e+06
ldc_partition,core_area_um2,2.37619e+06
ldc_partition,die_area_um2,2.39304e+06
ldc_partition,excepted_endpoints,18
ldc_partition,exceptions,11
ldc_partition,hold_slack_ns,0.057084
ldc_partition,max_delays_ns,7.8125
ldc_partition,period_ns,7.8125
ldc_partition,power_mw,72.8307
ldc_partition,setup_slack_ns,0.383404
ldc_partition,synth_cells,53151
ldc_partition,timed_endpoints,72716
ldc_partition,wire_length_um,2.9906e+06
ldc_partition-shift,bench_cycles,3867
ldc_partition-shift,bench_face_px_per_cycle,0.41
ldc_partition-shift,bench_peak_px_per_cycle,0.9676
ldc_partition-shift,cell_area_um2,1.1004e+06
ldc_partition-shift,core_area_um2,2.37619e+06
ldc_partition-shift,die_area_um2,2.39304e+06
ldc_partition-shift,excepted_endpoints,18
ldc_partition-shift,exceptions,11
ldc_partition-shift,hold_slack_ns,0.057084
ldc_partition-shift,max_delays_ns,7.8125
ldc_partition-shift,period_ns,7.8125
ldc_partition-shift,power_mw,13.8977
ldc_partition-shift,setup_slack_ns,0.383404
ldc_partition-shift,synth_cells,53151
ldc_partition-shift,timed_endpoints,72716
ldc_partition-shift,wire_length_um,2.9906e+06
mudstone_ldc,bench_cycles,816461
mudstone_ldc,bench_face_px_per_cycle,0.41
mudstone_ldc,bench_fast9_px_per_cycle,2.0007
mudstone_ldc,bench_peak_px_per_cycle,0.9676
mudstone_ldc,cell_area_um2,908234
mudstone_ldc,core_area_um2,1.17029e+07
mudstone_ldc,die_area_um2,1.1975e+07
mudstone_ldc,excepted_endpoints,432
mudstone_ldc,exceptions,22
mudstone_ldc,hold_slack_ns,0.071299
mudstone_ldc,max_delays_ns,7.8125
mudstone_ldc,period_ns,7.8125
mudstone_ldc,power_mw,327.308
mudstone_ldc,setup_slack_ns,0.137081
mudstone_ldc,synth_cells,30676
mudstone_ldc,timed_endpoints,61339
mudstone_ldc,wire_length_um,4.65723e+06
mudstone_ldc-eco,bench_cycles,812846
mudstone_ldc-eco,bench_face_px_per_cycle,0.412
mudstone_ldc-eco,bench_fast9_px_per_cycle,1.9993
mudstone_ldc-eco,cell_area_um2,911001
mudstone_ldc-eco,core_area_um2,1.17029e+07
mudstone_ldc-eco,die_area_um2,1.1975e+07
mudstone_ldc-eco,excepted_endpoints,464
mudstone_ldc-eco,exceptions,22
mudstone_ldc-eco,hold_slack_ns,0.075534
mudstone_ldc-eco,max_delays_ns,7.8125
mudstone_ldc-eco,period_ns,7.8125
mudstone_ldc-eco,power_mw,326.717
mudstone_ldc-eco,setup_slack_ns,0.093135
mudstone_ldc-eco,synth_cells,30626
mudstone_ldc-eco,timed_endpoints,61321
mudstone_ldc-eco,wire_length_um,4.71768e+06
mudstone_ldc-eco-shift,bench_cycles,812846
mudstone_ldc-eco-shift,bench_face_px_per_cycle,0.412
mudstone_ldc-eco-shift,bench_fast9_px_per_cycle,1.9993
mudstone_ldc-eco-shift,cell_area_um2,911001
mudstone_ldc-eco-shift,core_area_um2,1.17029e+07
mudstone_ldc-eco-shift,die_area_um2,1.1975e+07
mudstone_ldc-eco-shift,excepted_endpoints,464
mudstone_ldc-eco-shift,exceptions,22
mudstone_ldc-eco-shift,hold_slack_ns,0.075534
mudstone_ldc-eco-shift,max_delays_ns,7.8125
mudstone_ldc-eco-shift,period_ns,7.8125
mudstone_ldc-eco-shift,power_mw,77.9521
mudstone_ldc-eco-shift,setup_slack_ns,0.093135
mudstone_ldc-eco-shift,synth_cells,30626
mudstone_ldc-eco-shift,timed_endpoints,61321
mudstone_ldc-eco-shift,wire_length_um,4.71768e+06
mudstone_ldc-shift,bench_cycles,3867
mudstone_ldc-shift,bench_face_px_per_cycle,0.41
mudstone_ldc-shift,bench_fast9_px_per_cycle,2.0007
mudstone_ldc-shift,bench_peak_px_per_cycle,0.9676
mudstone_ldc-shift,cell_area_um2,908234
mudstone_ldc-shift,core_area_um2,1.17029e+07
mudstone_ldc-shift,die_area_um2,1.1975e+07
mudstone_ldc-shift,excepted_endpoints,432
mudstone_ldc-shift,exceptions,22
mudstone_ldc-shift,hold_slack_ns,0.071299
mudstone_ldc-shift,max_delays_ns,7.8125
mudstone_ldc-shift,period_ns,7.8125
mudstone_ldc-shift,power_mw,78.5392
mudstone_ldc-shift,setup_slack_ns,0.137081
mudstone_ldc-shift,synth_cells,30676
mudstone_ldc-shift,timed_endpoints,61339
mudstone_ldc-shift,wire_length_um,4.65723e+06
