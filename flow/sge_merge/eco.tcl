source [file dirname [info script]]/../common/stage.tcl

# OPEN
set before [eco_open]

# HOLD
# Only hold needs work here. Setup keeps more than 80 ps after routing and
# the electrical limits hold, so neither is repaired.
repair_hold_rounds $before
exit
