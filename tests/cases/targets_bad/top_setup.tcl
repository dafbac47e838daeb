set die_height 150.12
set row_halo_x 1.728
set row_halo_y 0.54
set signal_layers M1-M7
set clock_skew 30
set scan_chains {clk {scan_in[10]}}
