VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN assens_tx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 1111 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 30240 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - turned_ram fakeram_256x64 + PLACED ( 10000 30000 ) W ;
    - lone_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - reset_first_stage SDFHx1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
END COMPONENTS
PINS 10 ;
    - dsp_clk + NET dsp_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20004 ) N ;
    - dsp_rst_n + NET dsp_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 21012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 22020 ) N ;
    - stream_upper[0] + NET stream_upper[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30012 0 ) N ;
    - err_ready + NET err_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
        + PLACED ( 0 10000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5004 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 6012 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7020 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 8028 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M2 ( -9 -9 ) ( 9 9 )
        + PLACED ( 0 0 ) N ;
END PINS
NETS 8 ;
    - dsp_clk ( PIN dsp_clk ) ( lone_flop CLK ) ( reset_first_stage CLK ) + USE CLOCK ;
    - dsp_rst_n ( PIN dsp_rst_n ) ( reset_first_stage D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( reset_first_stage SE ) + USE SIGNAL ;
    - stream_upper[0] ( PIN stream_upper[0] ) ( lone_flop D ) + USE SIGNAL ;
    - err_ready ( PIN err_ready ) ( lone_flop QN ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( reset_first_stage SI ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( reset_first_stage QN ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) + USE SIGNAL ;
END NETS
END DESIGN
