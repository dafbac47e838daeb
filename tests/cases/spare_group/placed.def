VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_merge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70848 57240 ) ;
COMPONENTS 15 ;
    - u_pair.q0_reg SDFHx1_ASAP7_75t_L + PLACED ( 20000 20250 ) N ;
    - u_pair.q1_reg SDFHx1_ASAP7_75t_L + PLACED ( 21620 20250 ) N ;
    - u_pair.q2_reg SDFHx1_ASAP7_75t_L + PLACED ( 23240 20250 ) N ;
    - spare_0_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 5400 5400 ) N ;
    - spare_0_tielo_1 TIELOx1_ASAP7_75t_L + FIXED ( 5562 5400 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + FIXED ( 5724 5400 ) N ;
    - spare_0_inv_1 INVx1_ASAP7_75t_L + FIXED ( 5886 5400 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 6048 5400 ) N ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 6372 5400 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 6696 5400 ) N ;
    - spare_0_nor2_1 NOR2x2_ASAP7_75t_L + FIXED ( 7020 5400 ) N ;
    - spare_0_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 7344 5400 ) N ;
    - spare_0_oai21_0 OAI21x1_ASAP7_75t_L + FIXED ( 7884 5400 ) N ;
    - spare_0_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 8316 5400 ) N ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 8586 5400 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 35388 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 36348 100 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 37308 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 38268 100 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 39228 100 ) N ;
END PINS
NETS 8 ;
    - clk ( u_pair.q0_reg CLK ) ( u_pair.q1_reg CLK ) ( u_pair.q2_reg CLK ) ( PIN clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pair.q0_reg SI ) + USE SIGNAL ;
    - link_0 ( u_pair.q0_reg QN ) ( u_pair.q1_reg SI ) ( u_pair.q1_reg D ) + USE SIGNAL ;
    - scan_out[0] ( u_pair.q1_reg QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_pair.q2_reg SI ) + USE SIGNAL ;
    - scan_out[1] ( u_pair.q2_reg QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - spare_0_low_0 ( spare_0_tielo_0 L ) ( spare_0_flop_0 CLK ) ( spare_0_flop_0 D ) ( spare_0_flop_0 SE ) ( spare_0_flop_0 SI ) + USE SIGNAL ;
    - spare_0_low_1 ( spare_0_tielo_1 L ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_aoi22_0 A1 ) ( spare_0_aoi22_0 A2 ) ( spare_0_aoi22_0 B1 ) ( spare_0_aoi22_0 B2 ) ( spare_0_oai21_0 A1 ) ( spare_0_oai21_0 A2 ) ( spare_0_oai21_0 B ) ( spare_0_buf_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
