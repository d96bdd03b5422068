VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 627210 447120 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 11615 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 300240 N DO 11615 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_handler0 dtu_handler + FIXED ( 0 45090 ) N ;
    - u_handler1 dtu_handler + FIXED ( 159300 45090 ) N ;
    - u_handler2 dtu_handler + FIXED ( 318600 45090 ) N ;
    - u_handler3 dtu_handler + FIXED ( 477900 55090 ) N ;
    - u_handler4 dtu_handler + FIXED ( 159300 165780 ) N ;
    - u_handler5 dtu_handler + FIXED ( 318600 165780 ) N ;
    - u_handler6 dtu_handler + FIXED ( 477900 185780 ) N ;
    - u_handler7 dtu_handler + FIXED ( 0 306450 ) N ;
    - u_host_port.valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 200000 300240 ) N ;
END COMPONENTS
PINS 5 ;
    - pl_valid + NET pl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 80000 0 ) N ;
    - hw_data[0] + NET hw_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 200016 ) N ;
    - hw_valid + NET hw_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -400 -12 ) ( 0 12 ) + PLACED ( 159300 310000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 400000 0 ) N ;
    - ck_valid + NET ck_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -40 0 ) ( 40 400 ) + PLACED ( 60000 0 ) N ;
END PINS
BLOCKAGES 7 ;
    - PLACEMENT RECT ( 159300 270000 ) ( 627210 447120 ) ;
    - LAYER M1 RECT ( 159300 270000 ) ( 627210 447120 ) ;
    - LAYER M2 RECT ( 159300 270000 ) ( 627210 447120 ) ;
    - LAYER M4 RECT ( 159300 270000 ) ( 627210 447120 ) ;
    - LAYER M5 RECT ( 159300 270000 ) ( 627210 447120 ) ;
    - LAYER M6 RECT ( 159300 270000 ) ( 627210 447120 ) ;
    - LAYER M7 RECT ( 159300 270000 ) ( 627210 447120 ) ;
END BLOCKAGES
NETS 5 ;
    - pl_valid ( PIN pl_valid ) ;
    - hw_data[0] ( PIN hw_data[0] ) ( u_host_port.valid_q QN ) ;
    - hw_valid ( PIN hw_valid ) ;
    - clk ( PIN clk ) ( u_host_port.valid_q CLK ) ;
    - ck_valid ( PIN ck_valid ) ;
END NETS
END DESIGN
