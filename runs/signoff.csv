name,figure,value
txg,bench_cycles,11115
txg,bench_stream_beats_per_kcycle,889
txg,cell_area_um2,20254.7
txg,core_area_um2,52008.6
txg,die_area_um2,54530.8
txg,hold_slack_ns,0.011222
txg,period_ns,0.943
txg,power_mw,81.3064
txg,setup_slack_ns,0.053225
txg,synth_cells,112551
txg,wire_length_um,976050
