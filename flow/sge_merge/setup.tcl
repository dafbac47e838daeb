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
# Hold targets at FF by path class, in ps, for the one hold repair on the
# routed wires. Those wires are extracted as sign-off extracts them, so each
# target is the floor of +15 ps, 0.2 ps of rounding, and what the class loses
# once the level sits in the top: up to 2.2 ps at the partitions' ports in
# release 1.4's flat timing, nothing inside them. Sign-off read the macro
# pins of release 1.5's first build up to 0.35 ps under the flow, so they
# take 0.4 ps more and a floor of their own. A further round mends any end
# that the new buffers' own wires took under its floor.
set hold_targets {port 17.4 scan 15.2 macro 15.6 functional 15.2}
set hold_floor 15.05
set hold_class_floors {macro 15.4}

# SCAN
set scan_chains {clk {scan_in[0] scan_in[1]}}
