VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96012 60000 ) ;
ROW ROW_0 asap7sc7p5t 3456 2160 N DO 1650 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3456 57570 FS DO 1650 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1562 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 937 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_cache fakeram7_64x256 + PLACED ( 10000 3000 ) E ;
    - u_rob fakeregfile_128x64 + PLACED ( 60000 20000 ) N ;
    - u_buffer INVx1_ASAP7_75t_R + PLACED ( 59000 2160 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 80000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - m_axi_arvalid + NET m_axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 50000 59988 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 30000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 31000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 16 0 ) ( 16 60000 ) ;
END SPECIALNETS
NETS 3 ;
    - m_axi_arvalid ( PIN m_axi_arvalid ) ( u_flop QN )
      + ROUTED M7 ( 80 1000 ) ( * 5000 )
      NEW M7 ( 80 3000 ) RECT ( 100 0 140 40 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
