# Flow settings that break the floorplan targets
export CORE_UTILIZATION := 60
export CORE_ASPECT_RATIO := 0.625
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M8
export IO_PLACER_H := M4 M6
export IO_PLACER_V := M3 M5
export SCAN_CHAINS := 16
export NOC_LAYER := M7
export NOC_TRACK_STEP := 3
export MACRO_ROWS_HALO_X := 2
export MACRO_ROWS_HALO_Y := 2
