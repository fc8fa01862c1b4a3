VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN djt_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 360 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - valid_q DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - lane_q SDFHx1_ASAP7_75t_L + PLACED ( 8100 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 10008 0 ) N ;
    - cone_valid[0] + NET cone_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 5016 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 12024 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 14016 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 0 ) ( 12 84 ) + PLACED ( 16000 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( valid_q CLK ) ( lane_q CLK ) + USE SIGNAL ;
    - cone_valid[0] ( PIN cone_valid[0] ) ( valid_q D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( lane_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - valid ( valid_q QN ) ( lane_q D ) ( lane_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( lane_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
