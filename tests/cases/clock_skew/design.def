VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 660 BY 1 STEP 54 0 ;
TRACKS X 116 DO 499 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 374 STEP 80 LAYER Pad ;
TRACKS X 116 DO 499 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 374 STEP 80 LAYER M9 ;
TRACKS X 116 DO 499 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 374 STEP 80 LAYER M8 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 469 STEP 64 LAYER M7 ;
TRACKS X 60 DO 832 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 469 STEP 64 LAYER M6 ;
TRACKS X 12 DO 833 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 625 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1110 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 625 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 833 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 111 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 833 STEP 36 LAYER M1 ;
COMPONENTS 39 ;
    - u_drive_0 INVx1_ASAP7_75t_R + PLACED ( 20412 3510 ) FS ;
    - u_drive_1 INVx1_ASAP7_75t_R + PLACED ( 21222 2160 ) N ;
    - u_drive_2 INVx1_ASAP7_75t_R + PLACED ( 22356 2430 ) FS ;
    - u_drive_3 INVx1_ASAP7_75t_R + PLACED ( 22572 2160 ) N ;
    - u_drive_4 INVx1_ASAP7_75t_R + PLACED ( 22248 2160 ) N ;
    - u_drive_5 INVx1_ASAP7_75t_R + PLACED ( 22410 2160 ) N ;
    - u_drive_6 INVx1_ASAP7_75t_R + PLACED ( 22086 2160 ) N ;
    - u_drive_7 INVx1_ASAP7_75t_R + PLACED ( 20844 3510 ) FS ;
    - u_in_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 17712 3780 ) N ;
    - u_in_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 17334 2160 ) N ;
    - u_in_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 2700 ) N ;
    - u_in_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 19386 2970 ) FS ;
    - u_in_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 2430 ) FS ;
    - u_in_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 2160 ) N ;
    - u_in_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 18846 3240 ) N ;
    - u_in_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 17766 3240 ) N ;
    - u_late_1 BUFx2_ASAP7_75t_R + PLACED ( 30024 25110 ) FS ;
    - u_late_2 BUFx2_ASAP7_75t_R + PLACED ( 32994 25110 ) FS ;
    - u_late_3 BUFx2_ASAP7_75t_R + PLACED ( 30024 5130 ) FS ;
    - u_late_4 BUFx2_ASAP7_75t_R + PLACED ( 32994 5130 ) FS ;
    - u_leaf_a BUFx4_ASAP7_75t_R + PLACED ( 18414 2160 ) N ;
    - u_leaf_b BUFx4_ASAP7_75t_R + PLACED ( 18630 2430 ) FS ;
    - u_mix_0 XOR2xp5_ASAP7_75t_R + PLACED ( 18468 4050 ) FS ;
    - u_mix_1 XOR2xp5_ASAP7_75t_R + PLACED ( 19170 3780 ) N ;
    - u_mix_2 XOR2xp5_ASAP7_75t_R + PLACED ( 20628 3240 ) N ;
    - u_mix_3 XOR2xp5_ASAP7_75t_R + PLACED ( 20790 2700 ) N ;
    - u_mix_4 XOR2xp5_ASAP7_75t_R + PLACED ( 20736 2430 ) FS ;
    - u_mix_5 XOR2xp5_ASAP7_75t_R + PLACED ( 20628 2970 ) FS ;
    - u_mix_6 XOR2xp5_ASAP7_75t_R + PLACED ( 20142 3780 ) N ;
    - u_mix_7 XOR2xp5_ASAP7_75t_R + PLACED ( 18954 4050 ) FS ;
    - u_out_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 18738 4320 ) N ;
    - u_out_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 20088 4050 ) FS ;
    - u_out_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 21384 3780 ) N ;
    - u_out_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 21384 2700 ) N ;
    - u_out_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 21276 2430 ) FS ;
    - u_out_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 21384 3240 ) N ;
    - u_out_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 21168 4050 ) FS ;
    - u_out_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 19818 4320 ) N ;
    - u_root BUFx4_ASAP7_75t_R + PLACED ( 17982 2430 ) FS ;
END COMPONENTS
PINS 18 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 18252 42 ) N ;
    - d_in[0] + NET d_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 17772 42 ) N ;
    - d_in[1] + NET d_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 18060 42 ) N ;
    - d_in[2] + NET d_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 18348 42 ) N ;
    - d_in[3] + NET d_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19212 42 ) N ;
    - d_in[4] + NET d_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19404 42 ) N ;
    - d_in[5] + NET d_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19500 42 ) N ;
    - d_in[6] + NET d_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19116 42 ) N ;
    - d_in[7] + NET d_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 18156 42 ) N ;
    - q_out[0] + NET q_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20940 42 ) N ;
    - q_out[1] + NET q_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21324 42 ) N ;
    - q_out[2] + NET q_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22092 42 ) N ;
    - q_out[3] + NET q_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22476 42 ) N ;
    - q_out[4] + NET q_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22284 42 ) N ;
    - q_out[5] + NET q_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22380 42 ) N ;
    - q_out[6] + NET q_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22188 42 ) N ;
    - q_out[7] + NET q_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21036 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 780 42 ) N ;
END PINS
NETS 49 ;
    - clk ( PIN clk ) ( u_root A ) + USE SIGNAL ;
    - clk_a ( u_leaf_a Y ) ( u_late_1 A ) ( u_in_7 CLK ) ( u_in_6 CLK ) ( u_in_5 CLK ) ( u_in_4 CLK ) ( u_in_3 CLK )
      ( u_in_2 CLK ) ( u_in_1 CLK ) + USE SIGNAL ;
    - clk_b ( u_out_7 CLK ) ( u_out_6 CLK ) ( u_out_5 CLK ) ( u_out_4 CLK ) ( u_out_3 CLK ) ( u_out_2 CLK ) ( u_out_1 CLK )
      ( u_out_0 CLK ) ( u_leaf_b Y ) + USE SIGNAL ;
    - clk_d1 ( u_late_2 A ) ( u_late_1 Y ) + USE SIGNAL ;
    - clk_d2 ( u_late_3 A ) ( u_late_2 Y ) + USE SIGNAL ;
    - clk_d3 ( u_late_4 A ) ( u_late_3 Y ) + USE SIGNAL ;
    - clk_d4 ( u_late_4 Y ) ( u_in_0 CLK ) + USE SIGNAL ;
    - clk_root ( u_root Y ) ( u_leaf_b A ) ( u_leaf_a A ) + USE SIGNAL ;
    - d_in[0] ( PIN d_in[0] ) ( u_in_0 D ) + USE SIGNAL ;
    - d_in[1] ( PIN d_in[1] ) ( u_in_1 D ) + USE SIGNAL ;
    - d_in[2] ( PIN d_in[2] ) ( u_in_2 D ) + USE SIGNAL ;
    - d_in[3] ( PIN d_in[3] ) ( u_in_3 D ) + USE SIGNAL ;
    - d_in[4] ( PIN d_in[4] ) ( u_in_4 D ) + USE SIGNAL ;
    - d_in[5] ( PIN d_in[5] ) ( u_in_5 D ) + USE SIGNAL ;
    - d_in[6] ( PIN d_in[6] ) ( u_in_6 D ) + USE SIGNAL ;
    - d_in[7] ( PIN d_in[7] ) ( u_in_7 D ) + USE SIGNAL ;
    - in_q[0] ( u_mix_7 B ) ( u_mix_0 A ) ( u_in_0 QN ) + USE SIGNAL ;
    - in_q[1] ( u_mix_1 A ) ( u_mix_0 B ) ( u_in_1 QN ) + USE SIGNAL ;
    - in_q[2] ( u_mix_2 A ) ( u_mix_1 B ) ( u_in_2 QN ) + USE SIGNAL ;
    - in_q[3] ( u_mix_3 A ) ( u_mix_2 B ) ( u_in_3 QN ) + USE SIGNAL ;
    - in_q[4] ( u_mix_4 A ) ( u_mix_3 B ) ( u_in_4 QN ) + USE SIGNAL ;
    - in_q[5] ( u_mix_5 A ) ( u_mix_4 B ) ( u_in_5 QN ) + USE SIGNAL ;
    - in_q[6] ( u_mix_6 A ) ( u_mix_5 B ) ( u_in_6 QN ) + USE SIGNAL ;
    - in_q[7] ( u_mix_7 A ) ( u_mix_6 B ) ( u_in_7 QN ) + USE SIGNAL ;
    - out_d[0] ( u_out_0 D ) ( u_mix_0 Y ) + USE SIGNAL ;
    - out_d[1] ( u_out_1 D ) ( u_mix_1 Y ) + USE SIGNAL ;
    - out_d[2] ( u_out_2 D ) ( u_mix_2 Y ) + USE SIGNAL ;
    - out_d[3] ( u_out_3 D ) ( u_mix_3 Y ) + USE SIGNAL ;
    - out_d[4] ( u_out_4 D ) ( u_mix_4 Y ) + USE SIGNAL ;
    - out_d[5] ( u_out_5 D ) ( u_mix_5 Y ) + USE SIGNAL ;
    - out_d[6] ( u_out_6 D ) ( u_mix_6 Y ) + USE SIGNAL ;
    - out_d[7] ( u_out_7 D ) ( u_mix_7 Y ) + USE SIGNAL ;
    - out_q[0] ( u_out_0 QN ) ( u_drive_0 A ) + USE SIGNAL ;
    - out_q[1] ( u_out_1 QN ) ( u_drive_1 A ) + USE SIGNAL ;
    - out_q[2] ( u_out_2 QN ) ( u_drive_2 A ) + USE SIGNAL ;
    - out_q[3] ( u_out_3 QN ) ( u_drive_3 A ) + USE SIGNAL ;
    - out_q[4] ( u_out_4 QN ) ( u_drive_4 A ) + USE SIGNAL ;
    - out_q[5] ( u_out_5 QN ) ( u_drive_5 A ) + USE SIGNAL ;
    - out_q[6] ( u_out_6 QN ) ( u_drive_6 A ) + USE SIGNAL ;
    - out_q[7] ( u_out_7 QN ) ( u_drive_7 A ) + USE SIGNAL ;
    - q_out[0] ( PIN q_out[0] ) ( u_drive_0 Y ) + USE SIGNAL ;
    - q_out[1] ( PIN q_out[1] ) ( u_drive_1 Y ) + USE SIGNAL ;
    - q_out[2] ( PIN q_out[2] ) ( u_drive_2 Y ) + USE SIGNAL ;
    - q_out[3] ( PIN q_out[3] ) ( u_drive_3 Y ) + USE SIGNAL ;
    - q_out[4] ( PIN q_out[4] ) ( u_drive_4 Y ) + USE SIGNAL ;
    - q_out[5] ( PIN q_out[5] ) ( u_drive_5 Y ) + USE SIGNAL ;
    - q_out[6] ( PIN q_out[6] ) ( u_drive_6 Y ) + USE SIGNAL ;
    - q_out[7] ( PIN q_out[7] ) ( u_drive_7 Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
