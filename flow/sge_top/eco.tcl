source [file dirname [info script]]/../common/stage.tcl

# OPEN
set before [eco_open]

# ELECTRICAL
# The top's long nets are the bus segments across the channels and the value
# macros' read data to the dispatch registers. Extracted, a few of them are
# too long or too slow at their far end, so they are buffered again.
repair_design

# SETUP
# The value-macro read to the dispatch register crosses the west end in one
# cycle, and its slack is repaired again on the extracted wires. The
# specification's floor is +20 ps at sign-off, and 40 ps are kept in hand
# for the hold buffers that follow, which take some setup slack, and for the
# finish and boundary stages: on release 1.6's first layout the ingress
# decode from the stream input registers stood at +27.3 ps after this stage
# and at +17.2 ps on the finish stage's extraction.
set top_setup_margin 40
repair_timing -setup -setup_margin $top_setup_margin -skip_pin_swap
eco_close $before

# SECOND ROUND
# The ingress select runs from the west pins to its registers and back. Its
# wires, buffered again by the electrical repair, came out 56 ps slower as
# routed than the estimate that the setup repair saw, so setup is repaired
# once more on the wires as routed and extracted.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $top_setup_margin -skip_pin_swap
eco_close $before

# HOLD
# The last change to the netlist, on the wires of both setup rounds.
# Upsizing for setup also speeds short paths, so hold repaired ahead of it
# had ended 2.4 ps under its target.
remove_fillers
global_route -start_incremental
set hold_setup_guard 35
repair_hold_rounds $before
port_register_offsets [stream_port_registers]
exit
