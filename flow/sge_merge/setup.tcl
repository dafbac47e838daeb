set design sge_merge
set macro_masters {fakeram7_256x32}
set blocks {}

# FLOORPLAN
# The merge partition sits under the top's value macros, whose lower edge is
# 66.12 um up. Above the 8.64 um spine that leaves 57.48 um, and 57.24 um
# (212 rows) keeps the rows whole and a 0.24 um gap that holds no row.
set utilization 0.53
set partition_height 57.24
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
