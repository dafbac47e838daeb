VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 686016 150120 ) ;
COMPONENTS 8 ;
    - u_merge sge_merge + FIXED ( 131328 8640 ) N ;
    - u_tile_0 sge_tile + FIXED ( 205632 8640 ) N ;
    - u_tile_1 sge_tile + FIXED ( 343136 8640 ) N ;
    - u_tile_2 sge_tile + FIXED ( 447552 8640 ) N ;
    - u_tile_3 sge_tile + FIXED ( 568512 8640 ) N ;
    - slow_0 INVx1_ASAP7_75t_L + PLACED ( 58000 10000 ) N ;
    - slow_1 INVx1_ASAP7_75t_L + PLACED ( 60000 10000 ) N ;
    - slow_2 INVx1_ASAP7_75t_L + PLACED ( 62000 10000 ) N ;
END COMPONENTS
PINS 2 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 70016 ) N ;
    - s_axis_tlast + NET s_axis_tlast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 30012 150020 ) N ;
END PINS
END DESIGN
