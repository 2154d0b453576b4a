VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fic_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 6000 1350 ) FS ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
END COMPONENTS
PINS 12 ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5156 19958 ) N ;
    - test_clk + NET test_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10108 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9916 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9820 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10204 42 ) N ;
    - n_word_out[0] + NET n_word_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 5012 19988 ) N ;
    - n_word_in[0] + NET n_word_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5300 19958 ) N ;
    - e_word_out[0] + NET e_word_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 19958 5012 ) N ;
    - e_word_in[0] + NET e_word_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 19958 5060 ) N ;
    - w_word_in[0] + NET w_word_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 5156 ) N ;
    - s_word_out[0] + NET s_word_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3012 42 ) N ;
    - s_word_in[0] + NET s_word_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -42 ) ( 16 42 ) + PLACED ( 3116 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M7 64 ( 1000 1000 ) ( 1000 19000 ) + USE POWER ;
END SPECIALNETS
NETS 9 ;
    - fab_clk ( PIN fab_clk ) ( flop_a CLK ) ( flop_b CLK ) ;
    - test_clk ( PIN test_clk ) ( flop_c CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_0_a ( flop_a QN ) ( flop_b SI ) ;
    - chain_0_b ( flop_b QN ) ( out_buffer A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_buffer Y ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_c SI ) ;
    - n_word_out[0] ( PIN n_word_out[0] ) ;
    - n_word_in[0] ( PIN n_word_in[0] ) ;
END NETS
END DESIGN
