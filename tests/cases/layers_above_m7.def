VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layers_above_m7 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via7_8
      + RECT M7 ( -16 -27 ) ( 16 27 )
      + RECT V7 ( -16 -16 ) ( 16 16 )
      + RECT M8 ( -27 -16 ) ( 27 16 ) ;
END VIAS
NETS 1 ;
    - bus_bit ( PIN bus_in ) ( PIN bus_out ) + USE SIGNAL
      + ROUTED M7 ( 5016 0 ) ( * 20000 )
      NEW M7 ( 5016 10000 ) via7_8
      NEW M8 ( 5016 10000 ) ( 15016 * ) ;
END NETS
END DESIGN
