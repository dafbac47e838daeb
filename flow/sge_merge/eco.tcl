source [file dirname [info script]]/../common/stage.tcl

# OPEN
set before [eco_open]

# HOLD AT THE MACROS
# Only hold needs work here. Extracted, the pointer and index macros' clock
# pins come later than the estimate put them, against address registers
# early on gated branches, so hold into the macros is repaired again with
# the full margin. Setup keeps more than 80 ps after routing and the
# electrical limits hold, so neither is repaired.
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# ROUTE THE CHANGES
eco_close $before
exit
