source [file dirname [info script]]/../common/stage.tcl

# OPEN
set before [eco_open]

# SETUP
# The partial-tile read, 32-bit add and write-back beside the 218 ps macro
# access is the tile's longest path, with the least slack of any level, so it
# is repaired again on the extracted wires. Electrical limits have held after
# routing in every run of the tile, and no repair is run for them.
# The specification's floor is +20 ps at sign-off, and 30 ps are kept in hand
# for the hold buffers that follow, which take some setup slack.
repair_timing -setup -setup_margin 30 -skip_pin_swap

# HOLD
# The last change to the netlist, after setup, so that no setup round
# speeds up a path that hold repair padded
repair_hold_rounds $before
exit
