source [file dirname [info script]]/../common/stage.tcl

# OPEN
set before [eco_open]

# ELECTRICAL
# Slew and capacitance were repaired on global routes, and any net that the
# detailed routes have made too slow is buffered again.
repair_design

# SETUP
# The match pipeline has ample setup slack after routing, so a repair here
# only guards against a detour on a pointer read.
repair_timing -setup -skip_pin_swap

# HOLD AT THE MACROS
# Extracted, the pointer and index macros' clock pins come later than the
# estimate put them, against address registers early on gated branches, so
# hold into the macros is repaired again with the full margin.
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# ROUTE THE CHANGES
eco_close $before
exit
