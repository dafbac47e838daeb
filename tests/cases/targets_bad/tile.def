VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117504 141480 ) ;
COMPONENTS 7 ;
    - u_psum_0.u_ram fakeram7_64x256 + FIXED ( 0 94656 ) N ;
    - u_psum_1.u_ram fakeram7_64x256 + FIXED ( 0 46800 ) FN ;
    - u_psum_2.u_ram fakeram7_64x256 + FIXED ( 84254 94656 ) N ;
    - u_psum_3.u_ram fakeram7_64x256 + FIXED ( 84254 46800 ) E ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 58000 10000 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 60000 10000 ) N ;
    - slow_0 INVx1_ASAP7_75t_L + PLACED ( 62000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - disp_in_valid + NET disp_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 70016 ) N ;
    - disp_out_valid + NET disp_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 117404 80016 ) N ;
    - disp_in_a[0] + NET disp_in_a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 58764 141380 ) N ;
END PINS
END DESIGN
