set design sge_top
set macro_masters {fakeram_256x128}
set blocks {sge_merge sge_tile}

# FLOORPLAN
# 556 rows. The top owns the spine (8.64 um) and the west end, and the
# channels between partitions, which carry only straight wires.
set utilization 0.53
set die_height 150.12
set channel_width 3.456
# East of the last tile, rows for the ties of its open bus inputs, which
# could not be reached with the tile against the die's edge
set east_strip 6.912
set least_macro_channel 14.0
set row_halo_x 1.728
set row_halo_y 0.54

# ROUTING AND GRID
set signal_layers M2-M7
set clock_layers M5-M6
set grid_kind top

# REPAIR
# Hold targets at FF by path class, in ps, for the one hold repair on the
# routed wires. Those wires are extracted as sign-off extracts them, so each
# target is the floor of +15 ps, 0.2 ps of rounding, and what the class loses
# once the level sits in the top: up to 2.2 ps at the partitions' ports in
# release 1.4's flat timing, nothing inside them. Each value macro's clock
# comes through its own clock gate, whose arc sign-off's copy of the
# library times 0.8 ps slower than the flow's (on the same parasitics, the
# A value macro's write data pin read +15.76 ps in the flow and +14.90 ps
# at sign-off), so the macro pins take 1.4 ps more and a floor of their
# own. A further round mends any end that the new buffers' own wires took
# under its floor.
# Paths from and to the engine's ports keep release 1.4's 25 ps, so that
# the hold arcs of its timing model stay where a chip closed them, and the
# partitions' pins take the 2.4 ps by which their views may miss flat
# timing.
set hold_targets {port 25 partition 17.6 scan 15.2 macro 16.6 functional 15.2}
set hold_floor 15.05
set hold_class_floors {macro 16.4}
# The port paths take plain buffers too. The hold-buffer cells fall far
# slower than they rise, so on a port path they spend setup that the
# boundary stage then needs: on release 1.5's first build with that stage,
# the stream inputs 49 and 53, whose input buffers the port class had made
# HB1xp67 and HB2xp67, were left 31 ps of setup at SS on their falling edge
# against 54 ps on their rising one, and missed release 1.4's FF hold arcs
# by up to 3.8 ps at the stage's setup guard.
set hold_cell_barred_classes {macro port}

# ABSTRACT
# The chip joins the engine's supplies on the M8 and M9 straps and routes
# nothing of its own through M1 to M7 over it.
set abstract_supply_layers {M8 M9}
set abstract_obstruction_layers {M1 M2 M3 M4 M5 M6 M7}

# SCAN
# The first ten inputs belong to the partitions' own chains.
set scan_chains {
  clk {scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
  pclk {scan_in[15]}
}
