# ==============================================================================
# floorplan_faults.def : outline, SRAM row and pins that break the floorplan
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN conilon_dbt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 150000 ) ;
ROW ROW_0 asap7sc7p5t 3240 2160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3240 147300 FS DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 20000 60000 ) N ;
    - g_bank\[1\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 36720 60000 ) N ;
    - g_bank\[2\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 53440 60000 ) N ;
    - g_bank\[3\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 70160 60000 ) N ;
    - g_bank\[4\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 86880 60000 ) N ;
    - g_bank\[5\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 103600 60000 ) N ;
    - g_bank\[6\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 120320 60000 ) N ;
    - g_bank\[7\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 137040 60000 ) N ;
END COMPONENTS
PINS 6 ;
    - notice0_valid + NET notice0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 299988 20000 ) N ;
    - notice7_valid + NET notice7_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 140000 ) N ;
    - xbar_in_valid + NET xbar_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100012 12 ) N ;
    - xbar_out_valid + NET xbar_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 120012 149988 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 299988 30000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 299988 31000 ) N ;
END PINS
NETS 6 ;
    - notice0_valid ( PIN notice0_valid ) + USE SIGNAL ;
    - notice7_valid ( PIN notice7_valid ) + USE SIGNAL ;
    - xbar_in_valid ( PIN xbar_in_valid ) + USE SIGNAL ;
    - xbar_out_valid ( PIN xbar_out_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
