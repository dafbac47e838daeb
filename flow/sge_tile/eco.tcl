source [file dirname [info script]]/../common/stage.tcl

# OPEN
set before [eco_open]

# ELECTRICAL
# Slew and capacitance were repaired on global routes. Detailed routes detour
# round the macros and the bus pins, so any net that now breaks a limit is
# buffered again.
repair_design

# SETUP
# The read, add and write-back path beside the macro access is the tile's
# longest, and its slack is repaired again on the extracted wires.
repair_timing -setup -skip_pin_swap

# HOLD AT THE MACROS
# Extracted, the partial-tile macros' clock pins come some 15 ps later than
# the estimate put them, against write-data registers early on gated
# branches, so hold into the macros is repaired again with the full margin.
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# ROUTE THE CHANGES
eco_close $before
exit
