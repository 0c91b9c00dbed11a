VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_share_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
TRACKS X 16 DO 202 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 168 STEP 64 LAYER M7 ;
TRACKS X 12 DO 270 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 168 STEP 64 LAYER M6 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 1200 ) ( 11880 1200 )
      NEW M6 288 + SHAPE STRIPE ( 1080 1900 ) ( 11880 1900 )
      NEW M7 544 + SHAPE STRIPE ( 2000 1080 ) ( 2000 2160 )
      NEW M7 544 + SHAPE STRIPE ( 4000 1080 ) ( 4000 2160 )
      NEW M7 544 + SHAPE STRIPE ( 6000 1080 ) ( 6000 2160 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 1550 ) ( 11880 1550 )
      NEW M7 544 + SHAPE STRIPE ( 3000 1080 ) ( 3000 2160 )
      NEW M7 544 + SHAPE STRIPE ( 5000 1080 ) ( 5000 2160 ) ;
END SPECIALNETS
END DESIGN
