name,figure,value
tieq,bench_adc_to_output_cycles,5
tieq,bench_cycles,23289
tieq,bench_error_to_tap_cycles,12
tieq,bench_fifo_ready_low_cycles,56
tieq,bench_flushed_errors,60
tieq,bench_init_cycles,129
tieq,bench_phase_updates_per_kcycle,250
tieq,bench_phase_updates_per_second,2.656e+08
tieq,bench_reach_applied,31
tieq,bench_reach_dropped,10
tieq,bench_samples_per_cycle,4
tieq,bench_tap_read_polls_max,1
tieq,bench_tap_read_updates_per_kcycle,249.6
tieq,bench_unfreeze_resume_cycles,3
tieq,cell_area_um2,5747.23
tieq,core_area_um2,13591.3
tieq,die_area_um2,14176.1
tieq,excepted_endpoints,490
tieq,exceptions,16
tieq,hold_slack_ns,0.003325
tieq,max_delays_ns,15.9412
tieq,period_ns,0.941176
tieq,power_mw,103.408
tieq,setup_slack_ns,0.023743
tieq,synth_cells,41974
tieq,timed_endpoints,16163
tieq,wire_length_um,248102
tieq_eco,bench_adc_to_output_cycles,5
tieq_eco,bench_cycles,23289
tieq_eco,bench_error_to_tap_cycles,12
tieq_eco,bench_fifo_ready_low_cycles,56
tieq_eco,bench_flushed_errors,60
tieq_eco,bench_init_cycles,129
tieq_eco,bench_phase_updates_per_kcycle,250
tieq_eco,bench_phase_updates_per_second,2.656e+08
tieq_eco,bench_reach_applied,31
tieq_eco,bench_reach_dropped,10
tieq_eco,bench_samples_per_cycle,4
tieq_eco,bench_tap_read_polls_max,1
tieq_eco,bench_tap_read_updates_per_kcycle,249.6
tieq_eco,bench_unfreeze_resume_cycles,3
tieq_eco,cell_area_um2,5747.23
tieq_eco,core_area_um2,13591.3
tieq_eco,die_area_um2,14176.1
tieq_eco,excepted_endpoints,490
tieq_eco,exceptions,16
tieq_eco,hold_slack_ns,0.004695
tieq_eco,max_delays_ns,15.9412
tieq_eco,period_ns,0.941176
tieq_eco,power_mw,103.686
tieq_eco,setup_slack_ns,0.015006
tieq_eco,synth_cells,43970
tieq_eco,timed_endpoints,16163
tieq_eco,wire_length_um,248102
