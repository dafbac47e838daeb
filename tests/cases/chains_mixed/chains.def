VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 16 ;
    - u_a_values_0.u_clock_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - clkbuf_0_pclk BUFx4_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - scan_in_15_buffer BUFx2_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - scan_out_15_buffer BUFx2_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - u_dispatch.credit\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - u_dispatch.credit\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
    - u_dispatch.credit\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_a_values_0.count\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - u_a_values_0.count\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - u_a_values_0.count\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - u_regs.u_apb.apb_prdata\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
    - u_regs.u_apb.apb_prdata\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 12960 2160 ) N ;
    - u_regs.u_sync_ctrl_ack.meta$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - u_regs.u_sync_ctrl_ack.sync_out$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 3240 ) N ;
    - spare_0_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 6480 3240 ) N ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 8640 3240 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 1152 ) E ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 2016 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 2880 ) E ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 3744 ) E ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 4608 ) E ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 5472 ) E ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 6336 ) E ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 7200 ) E ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 8064 ) E ;
END PINS
NETS 21 ;
    - clk ( PIN clk ) ( u_a_values_0.u_clock_gate.u_icg CLK ) ( u_dispatch.credit\[0\]$_SDFF_PP0_ CLK ) ( u_dispatch.credit\[1\]$_SDFF_PP0_ CLK ) ( u_dispatch.credit\[2\]$_SDFF_PP0_ CLK ) + USE SIGNAL ;
    - u_a_values_0.u_clock_gate.gclk ( u_a_values_0.u_clock_gate.u_icg GCLK ) ( u_a_values_0.count\[0\]$_DFFE_PP_ CLK ) ( u_a_values_0.count\[1\]$_DFFE_PP_ CLK ) ( u_a_values_0.count\[2\]$_DFFE_PP_ CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( clkbuf_0_pclk A ) + USE SIGNAL ;
    - clknet_0_pclk ( clkbuf_0_pclk Y ) ( u_regs.u_apb.apb_prdata\[0\]$_DFFE_PP_ CLK ) ( u_regs.u_apb.apb_prdata\[1\]$_DFFE_PP_ CLK ) ( u_regs.u_sync_ctrl_ack.meta$_DFF_P_ CLK ) ( u_regs.u_sync_ctrl_ack.sync_out$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_a_values_0.u_clock_gate.u_icg SE ) ( u_dispatch.credit\[0\]$_SDFF_PP0_ SE ) ( u_dispatch.credit\[1\]$_SDFF_PP0_ SE ) ( u_dispatch.credit\[2\]$_SDFF_PP0_ SE ) ( u_a_values_0.count\[0\]$_DFFE_PP_ SE ) ( u_a_values_0.count\[1\]$_DFFE_PP_ SE ) ( u_a_values_0.count\[2\]$_DFFE_PP_ SE ) ( u_regs.u_apb.apb_prdata\[0\]$_DFFE_PP_ SE ) ( u_regs.u_apb.apb_prdata\[1\]$_DFFE_PP_ SE ) ( u_regs.u_sync_ctrl_ack.meta$_DFF_P_ SE ) ( u_regs.u_sync_ctrl_ack.sync_out$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_dispatch.credit\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - u_dispatch.credit\[0\]$_SDFF_PP0__scan ( u_dispatch.credit\[0\]$_SDFF_PP0_ QN ) ( u_dispatch.credit\[1\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - u_dispatch.credit\[1\]$_SDFF_PP0__scan ( u_dispatch.credit\[1\]$_SDFF_PP0_ QN ) ( u_dispatch.credit\[2\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[10] ( u_dispatch.credit\[2\]$_SDFF_PP0_ QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_a_values_0.count\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - u_a_values_0.count\[0\]$_DFFE_PP__scan ( u_a_values_0.count\[0\]$_DFFE_PP_ QN ) ( u_a_values_0.count\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_out[11] ( u_a_values_0.count\[1\]$_DFFE_PP_ QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( scan_in_15_buffer A ) + USE SIGNAL ;
    - scan_in_15_buffer_out ( scan_in_15_buffer Y ) ( u_regs.u_apb.apb_prdata\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - u_regs.u_apb.apb_prdata\[0\]$_DFFE_PP__scan ( u_regs.u_apb.apb_prdata\[0\]$_DFFE_PP_ QN ) ( u_regs.u_apb.apb_prdata\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - u_regs.u_apb.apb_prdata\[1\]$_DFFE_PP__scan ( u_regs.u_apb.apb_prdata\[1\]$_DFFE_PP_ QN ) ( u_regs.u_sync_ctrl_ack.meta$_DFF_P_ SI ) + USE SIGNAL ;
    - u_regs.u_sync_ctrl_ack._01_ ( u_regs.u_sync_ctrl_ack.meta$_DFF_P_ QN ) ( u_regs.u_sync_ctrl_ack.sync_out$_DFF_P_ SI ) ( u_regs.u_sync_ctrl_ack.sync_out$_DFF_P_ D ) + USE SIGNAL ;
    - u_regs.u_sync_ctrl_ack.sync_out$_DFF_P__scan ( u_regs.u_sync_ctrl_ack.sync_out$_DFF_P_ QN ) ( u_a_values_0.count\[2\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - u_a_values_0.count\[2\]$_DFFE_PP__scan ( u_a_values_0.count\[2\]$_DFFE_PP_ QN ) ( scan_out_15_buffer A ) + USE SIGNAL ;
    - scan_out_15_buffer_out ( scan_out_15_buffer Y ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - spare_0_low_0 ( spare_0_tielo_0 L ) ( spare_0_flop_0 CLK ) ( spare_0_flop_0 D ) ( spare_0_flop_0 SE ) ( spare_0_flop_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
