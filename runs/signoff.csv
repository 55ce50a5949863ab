name,figure,value
txg,bench_cycles,11115
txg,bench_stream_beats_per_kcycle,888
txg,cell_area_um2,19313.9
txg,core_area_um2,52008.6
txg,die_area_um2,54530.8
txg,excepted_endpoints,6980
txg,exceptions,32
txg,hold_slack_ns,0.005125
txg,max_delays_ns,0.943
txg,period_ns,0.943
txg,power_mw,81.439
txg,setup_slack_ns,0.048306
txg,synth_cells,112203
txg,timed_endpoints,115181
txg,wire_length_um,935635
