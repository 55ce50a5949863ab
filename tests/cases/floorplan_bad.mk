# Flow settings that break the floorplan targets
export DIE_AREA := 0 0 266.4 166.32
export CORE_AREA := 3.456 2.16 262.944 164.16
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M8
export IO_PLACER_H := M4 M6
export IO_PLACER_V := M3 M5
export SCAN_CHAINS := 16
export NOC_LAYER := M7
export NOC_TRACK_STEP := 3
export MACRO_ROWS_HALO_X := 2
export MACRO_ROWS_HALO_Y := 2
