# Routed layout of the small block under tests/cases/abstract_bad.lef
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000 2000 ) ;
TRACKS X 16 DO 47 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via6_7_32_32_1_1_80_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 48 48  + ENCLOSURE 11 48 0 11  + ROWCOL 1 1  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 200 270 ) ( 2800 270 ) ;
END SPECIALNETS
NETS 2 ;
    - n_cover ( u_first Y ) ( u_second A ) + USE SIGNAL
      + ROUTED M1 ( 500 500 ) ( * 600 )
      NEW M1 ( 500 600 ) VIA12
      NEW M2 ( 500 600 ) ( 700 * )
      NEW M2 ( 700 600 ) VIA23
      NEW M3 ( 700 600 ) ( * 900 )
      NEW M3 ( 700 900 ) VIA34
      NEW M4 ( 700 900 ) ( 1000 * )
      NEW M4 ( 1000 900 ) VIA45
      NEW M5 ( 1000 900 ) ( * 1200 )
      NEW M5 ( 1000 1200 ) VIA56
      NEW M6 ( 1000 1200 ) ( 1104 * )
      NEW M6 ( 1104 1200 ) via6_7_32_32_1_1_80_80
      NEW M7 ( 1104 1200 ) ( * 1600 ) ;
    - n_bare ( u_second Y ) ( u_third A ) + USE SIGNAL
      + ROUTED M3 ( 2900 100 ) ( * 400 ) ;
END NETS
END DESIGN
