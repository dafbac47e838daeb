source [file dirname [info script]]/../common/stage.tcl

# OPEN
set before [eco_open]

# SETUP
# The partial-tile read, 32-bit add and write-back beside the 218 ps macro
# access is the tile's longest path, with the least slack of any level, so it
# is repaired again on the extracted wires. Electrical limits have held after
# routing in every run of the tile, and no repair is run for them.
# The specification's floor is +20 ps at sign-off, so 30 ps are kept in hand
# on the router's extraction, which reads a few ps off sign-off's either way.
repair_timing -setup -setup_margin 30 -skip_pin_swap

# HOLD AT THE MACROS
# Extracted, the partial-tile macros' clock pins come some 15 ps later than
# the estimate put them, against write-data registers early on gated
# branches, so hold into the macros is repaired again with the full margin.
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# ROUTE THE CHANGES
eco_close $before
exit
