name,figure,value
txg,bench_cycles,11115
txg,bench_stream_beats_per_kcycle,888
txg,cell_area_um2,19926.4
txg,core_area_um2,52008.6
txg,die_area_um2,54530.8
txg,excepted_endpoints,7354
txg,exceptions,32
txg,hold_slack_ns,0.008105
txg,max_delays_ns,0.943
txg,period_ns,0.943
txg,power_mw,83.4935
txg,setup_slack_ns,0.089738
txg,synth_cells,113126
txg,timed_endpoints,116917
txg,wire_length_um,997224
txg-eco,bench_cycles,11115
txg-eco,bench_stream_beats_per_kcycle,888
txg-eco,cell_area_um2,19577
txg-eco,core_area_um2,52008.6
txg-eco,die_area_um2,54530.8
txg-eco,excepted_endpoints,7014
txg-eco,exceptions,32
txg-eco,hold_slack_ns,0.005037
txg-eco,max_delays_ns,0.943
txg-eco,period_ns,0.943
txg-eco,power_mw,81.651
txg-eco,setup_slack_ns,0.069383
txg-eco,synth_cells,111629
txg-eco,timed_endpoints,115687
txg-eco,wire_length_um,943116
txg_1200,bench_cycles,12264
txg_1200,bench_stream_beats_per_kcycle,888
txg_1200,cell_area_um2,19926.4
txg_1200,core_area_um2,52008.6
txg_1200,die_area_um2,54530.8
txg_1200,energy_per_cycle_pj,78.0992
txg_1200,excepted_endpoints,7354
txg_1200,exceptions,32
txg_1200,hold_slack_ns,0.008105
txg_1200,max_delays_ns,0.833
txg_1200,period_ns,0.833
txg_1200,power_mw,93.7566
txg_1200,setup_slack_ns,0.040738
txg_1200,synth_cells,113126
txg_1200,timed_endpoints,116917
txg_1200,wire_length_um,997224
