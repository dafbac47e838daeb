set design sge_tile
set macro_masters {fakeram7_64x256}
set blocks {}

# FLOORPLAN
# The engine is 150.12 um high (556 rows). The spine takes 8.64 um, and every
# partition gets the rest, 141.48 um (524 rows).
set utilization 0.53
set partition_height 141.48
set row_halo_x 1.08
set row_halo_y 0.54

# ROUTING AND GRID
set signal_layers M2-M6
set clock_layers M5-M6
set grid_kind partition

# REPAIR
set hold_margin 25

# SCAN
set scan_chains {clk {scan_in[0] scan_in[1]}}
