VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtu_handler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 110000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 FS DO 2690 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 107730 N DO 2690 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_ckpt.u_sram.u_ram fakeram_256x128 + PLACED ( 2052 91000 ) W ;
    - u_payload.u_sram_low.u_ram fakeram7_64x256 + PLACED ( 7000 2160 ) FN ;
    - u_payload.u_sram_high.u_ram fakeram7_64x256 + PLACED ( 114698 2160 ) N ;
    - u_queue.u_sram.u_regfile fakeregfile_64x64 + PLACED ( 60000 63000 ) FN ;
    - u_req.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 80000 107730 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 3000 0 ) N ;
    - req_valid + NET req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 80000 0 ) N ;
    - pkt_valid + NET pkt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 81000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 75000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 400 ) + PLACED ( 76000 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_req.valid_q CLK ) ;
    - req_valid ( PIN req_valid ) ( u_req.valid_q QN ) ;
    - pkt_valid ( PIN pkt_valid ) ( u_req.valid_q D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_req.valid_q SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
