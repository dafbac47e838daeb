VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 692928 150120 ) ;
COMPONENTS 21 ;
    - u_regs.u_apb.apb_pready$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 50760 ) FN ;
    - u_regs.u_apb.apb_pslverr$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6210 51300 ) FN ;
    - u_regs.u_apb.apb_prdata\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 108 45360 ) FN ;
    - hold23064 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 7236 51570 ) FS ;
    - hold24156 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 6318 50490 ) FS ;
    - input3 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1134 54540 ) N ;
    - u_regs.u_apb._1095_ AO21x1_ASAP7_75t_L + PLACED ( 1566 52920 ) N ;
    - u_regs.u_apb._1105_ AND2x2_ASAP7_75t_L + PLACED ( 7884 49950 ) S ;
    - u_regs.u_apb._1142_ AO32x1_ASAP7_75t_L + PLACED ( 972 46170 ) FS ;
    - spare_0_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 23922 24300 ) N ;
    - spare_0_tielo_1 TIELOx1_ASAP7_75t_L + FIXED ( 23760 24300 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + FIXED ( 24084 24300 ) N ;
    - spare_0_inv_1 INVx1_ASAP7_75t_L + FIXED ( 23922 24030 ) FS ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 23814 24570 ) FS ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 23436 24300 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 24246 24300 ) N ;
    - spare_0_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 23598 24030 ) FS ;
    - spare_0_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 23706 23760 ) N ;
    - spare_0_oai21_0 OAI21x1_ASAP7_75t_L + FIXED ( 23760 24840 ) N ;
    - spare_0_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 24084 24030 ) FS ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 23328 23490 ) FS ;
END COMPONENTS
PINS 3 ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 8076 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 780 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + FIXED ( 34 2192 ) N ;
END PINS
NETS 18 ;
    - pclk ( PIN pclk ) ( u_regs.u_apb.apb_pready$_DFF_P_ CLK ) ( u_regs.u_apb.apb_pslverr$_DFF_P_ CLK ) ( u_regs.u_apb.apb_prdata\[1\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_regs.u_apb.apb_pready$_DFF_P_ SI ) + USE SIGNAL ;
    - link_0 ( u_regs.u_apb.apb_pready$_DFF_P_ QN ) ( u_regs.u_apb.apb_pslverr$_DFF_P_ SI ) + USE SIGNAL ;
    - link_1 ( u_regs.u_apb.apb_pslverr$_DFF_P_ QN ) ( u_regs.u_apb.apb_prdata\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_out[15] ( u_regs.u_apb.apb_prdata\[1\]$_DFFE_PP_ QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - net23065 ( hold23064 Y ) ( spare_0_aoi22_0 B1 ) ( spare_0_aoi22_0 B2 ) + USE SIGNAL ;
    - net24157 ( hold24156 Y ) ( u_regs.u_apb.apb_pready$_DFF_P_ D ) ( spare_0_aoi22_0 A1 ) ( spare_0_nand2_0 A ) + USE SIGNAL ;
    - net3 ( input3 Y ) ( spare_0_oai21_0 A2 ) + USE SIGNAL ;
    - u_regs.u_apb._0291_ ( u_regs.u_apb._1095_ Y ) ( spare_0_aoi22_0 A2 ) + USE SIGNAL ;
    - u_regs.u_apb._0301_ ( u_regs.u_apb._1105_ Y ) ( spare_0_nand2_0 B ) + USE SIGNAL ;
    - u_regs.u_apb._0338_ ( u_regs.u_apb._1142_ Y ) ( spare_0_inv_1 A ) + USE SIGNAL ;
    - u_regs.u_apb.eco_error_next ( spare_0_inv_0 Y ) ( u_regs.u_apb.apb_pslverr$_DFF_P_ D ) + USE SIGNAL ;
    - u_regs.u_apb.eco_error_next_n ( spare_0_aoi22_0 Y ) ( spare_0_inv_0 A ) + USE SIGNAL ;
    - u_regs.u_apb.eco_id_next ( spare_0_oai21_0 Y ) ( u_regs.u_apb.apb_prdata\[1\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - u_regs.u_apb.eco_id_next_old_n ( spare_0_inv_1 Y ) ( spare_0_oai21_0 B ) + USE SIGNAL ;
    - u_regs.u_apb.eco_id_taken_n ( spare_0_nand2_0 Y ) ( spare_0_oai21_0 A1 ) + USE SIGNAL ;
    - spare_0_low_0 ( spare_0_tielo_0 L ) ( spare_0_flop_0 CLK ) ( spare_0_flop_0 D ) ( spare_0_flop_0 SE ) ( spare_0_flop_0 SI ) + USE SIGNAL ;
    - spare_0_low_1 ( spare_0_tielo_1 L ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_buf_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
