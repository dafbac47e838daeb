source [file dirname [info script]]/stage.tcl

# READ
read_stage $build_dir/placed.odb 0

# TREE
source $flow_dir/$level/clock.tcl

# SCAN STITCH BY CLOCK LEAF
scan_restitch $scan_chains {*.meta*} $build_dir/scan_chains.txt

# PORT BUDGETS
# With the tree built, the SDC sets port delays from the mean arrival at the
# registers, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# REPAIR
# Setup only. Hold waits for global routes, since the placement's estimate
# puts the macros' clock pins up to 19 ps off sign-off's, and a hold buffer
# once placed is never taken out.
repair_design
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -scene FF \
  >> $build_dir/cts_timing.rpt
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
exit
