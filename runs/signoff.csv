name,figure,value
baffin_jnd,bench_cycles_per_block,512
baffin_jnd,bench_window_end_ns,72657
baffin_jnd,bench_window_start_ns,683
baffin_jnd,cell_area_um2,7090.66
baffin_jnd,core_area_um2,28208.2
baffin_jnd,die_area_um2,28953.4
baffin_jnd,excepted_endpoints,0
baffin_jnd,exceptions,1
baffin_jnd,hold_slack_ns,0.002985
baffin_jnd,period_ns,0.941
baffin_jnd,power_mw,52.8584
baffin_jnd,setup_slack_ns,0.072584
baffin_jnd,synth_cells,46960
baffin_jnd,timed_endpoints,41900
baffin_jnd,wire_length_um,300222
baffin_jnd_eco,bench_cycles_per_block,512
baffin_jnd_eco,bench_window_end_ns,72657
baffin_jnd_eco,bench_window_start_ns,683
baffin_jnd_eco,cell_area_um2,7093.94
baffin_jnd_eco,core_area_um2,28208.2
baffin_jnd_eco,die_area_um2,28953.4
baffin_jnd_eco,excepted_endpoints,0
baffin_jnd_eco,exceptions,1
baffin_jnd_eco,hold_slack_ns,0.003457
baffin_jnd_eco,period_ns,0.941
baffin_jnd_eco,power_mw,52.8611
baffin_jnd_eco,setup_slack_ns,0.066695
baffin_jnd_eco,synth_cells,47297
baffin_jnd_eco,timed_endpoints,41900
baffin_jnd_eco,wire_length_um,301065
baffin_jnd_fast,bench_cycles_per_block,512
baffin_jnd_fast,bench_window_end_ns,64318
baffin_jnd_fast,bench_window_start_ns,605
baffin_jnd_fast,cell_area_um2,7181.44
baffin_jnd_fast,core_area_um2,28208.2
baffin_jnd_fast,die_area_um2,28953.4
baffin_jnd_fast,excepted_endpoints,0
baffin_jnd_fast,exceptions,1
baffin_jnd_fast,hold_slack_ns,0.002519
baffin_jnd_fast,period_ns,0.833
baffin_jnd_fast,power_mw,59.8461
baffin_jnd_fast,setup_slack_ns,0.028714
baffin_jnd_fast,synth_cells,47561
baffin_jnd_fast,timed_endpoints,42010
baffin_jnd_fast,wire_length_um,300938
baffin_jnd_fast_gates,bench_cycles_per_block,512
baffin_jnd_fast_gates,bench_window_end_ns,64318
baffin_jnd_fast_gates,bench_window_start_ns,605
baffin_jnd_fast_gates,cell_area_um2,6559.08
baffin_jnd_fast_gates,core_area_um2,28208.2
baffin_jnd_fast_gates,die_area_um2,28953.4
baffin_jnd_fast_gates,excepted_endpoints,0
baffin_jnd_fast_gates,exceptions,1
baffin_jnd_fast_gates,hold_slack_ns,0.008963
baffin_jnd_fast_gates,period_ns,0.833
baffin_jnd_fast_gates,power_mw,53.5396
baffin_jnd_fast_gates,setup_slack_ns,0.008871
baffin_jnd_fast_gates,synth_cells,45668
baffin_jnd_fast_gates,timed_endpoints,34410
baffin_jnd_fast_gates,wire_length_um,291943
baffin_jnd_fast_lp,bench_cycles_per_block,512
baffin_jnd_fast_lp,bench_window_end_ns,64318
baffin_jnd_fast_lp,bench_window_start_ns,605
baffin_jnd_fast_lp,cell_area_um2,6564.48
baffin_jnd_fast_lp,core_area_um2,28208.2
baffin_jnd_fast_lp,die_area_um2,28953.4
baffin_jnd_fast_lp,excepted_endpoints,0
baffin_jnd_fast_lp,exceptions,1
baffin_jnd_fast_lp,hold_slack_ns,0.006576
baffin_jnd_fast_lp,period_ns,0.833
baffin_jnd_fast_lp,power_mw,53.994
baffin_jnd_fast_lp,setup_slack_ns,0.007394
baffin_jnd_fast_lp,synth_cells,45671
baffin_jnd_fast_lp,timed_endpoints,34362
baffin_jnd_fast_lp,wire_length_um,294412
baffin_jnd_fast_resync,bench_cycles_per_block,512
baffin_jnd_fast_resync,bench_window_end_ns,64338
baffin_jnd_fast_resync,bench_window_start_ns,616
baffin_jnd_fast_resync,cell_area_um2,6690.03
baffin_jnd_fast_resync,core_area_um2,28208.2
baffin_jnd_fast_resync,die_area_um2,28953.4
baffin_jnd_fast_resync,excepted_endpoints,0
baffin_jnd_fast_resync,exceptions,1
baffin_jnd_fast_resync,hold_slack_ns,0.007757
baffin_jnd_fast_resync,period_ns,0.833
baffin_jnd_fast_resync,power_mw,53.9219
baffin_jnd_fast_resync,setup_slack_ns,0.008348
baffin_jnd_fast_resync,synth_cells,46700
baffin_jnd_fast_resync,timed_endpoints,34460
baffin_jnd_fast_resync,wire_length_um,293944
baffin_jnd_resync,bench_cycles_per_block,512
baffin_jnd_resync,bench_window_end_ns,72679
baffin_jnd_resync,bench_window_start_ns,695
baffin_jnd_resync,cell_area_um2,7260.99
baffin_jnd_resync,core_area_um2,28208.2
baffin_jnd_resync,die_area_um2,28953.4
baffin_jnd_resync,excepted_endpoints,0
baffin_jnd_resync,exceptions,1
baffin_jnd_resync,hold_slack_ns,0.003134
baffin_jnd_resync,period_ns,0.941
baffin_jnd_resync,power_mw,53.7463
baffin_jnd_resync,setup_slack_ns,0.047297
baffin_jnd_resync,synth_cells,48271
baffin_jnd_resync,timed_endpoints,41980
baffin_jnd_resync,wire_length_um,302686
