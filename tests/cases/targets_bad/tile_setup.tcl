set utilization 0.53
set row_halo_x 1.08
set row_halo_y 0.54
set signal_layers M1-M6
set scan_chains {clk {scan_in[0] scan_in[1]}}
