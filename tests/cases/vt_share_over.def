VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 1512 1350 ) FS ;
    - u_and0 AND2x2_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
END COMPONENTS
END DESIGN
