VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117504 141480 ) ;
COMPONENTS 7 ;
    - u_psum_0.u_ram fakeram7_64x256 + FIXED ( 0 94680 ) E ;
    - u_psum_1.u_ram fakeram7_64x256 + FIXED ( 0 47880 ) N ;
    - stage_a SDFHx1_ASAP7_75t_L + PLACED ( 58000 10000 ) N ;
    - u_sync.meta$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 60000 10000 ) N ;
    - u_sync.sync_out$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 62000 10000 ) N ;
    - stage_b DFFHQNx1_ASAP7_75t_L + PLACED ( 64000 10000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 40000 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 58764 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 59724 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 60684 100 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 61644 100 ) N ;
    - disp_in_valid + NET disp_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 30012 141380 ) N ;
    - disp_out_valid + NET disp_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 117404 70016 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( stage_a CLK ) ( u_sync.meta$_DFF_P_ CLK ) ( u_sync.sync_out$_DFF_P_ CLK ) ( stage_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( stage_a SI ) + USE SIGNAL ;
    - chain_0 ( stage_a QN ) ( u_sync.meta$_DFF_P_ SI ) + USE SIGNAL ;
    - metastable ( u_sync.meta$_DFF_P_ QN ) ( u_sync.sync_out$_DFF_P_ D ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - disp_in_valid ( PIN disp_in_valid ) ( stage_a D ) + USE SIGNAL ;
    - disp_out_valid ( PIN disp_out_valid ) ( stage_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
