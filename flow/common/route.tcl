source [file dirname [info script]]/stage.tcl

# READ
read_stage $build_dir/cts.odb 1

# GLOBAL ROUTE
# Overflow stops the stage here, ahead of detailed routing.
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# DECAP AND FILL
# Decap cells carry M1 inside, so they go in ahead of detailed routing.
fill_rows

# DETAILED ROUTE
# A further pass from the routed state has cleared what the first left in
# crowded spots by the bus pins, so up to two more run while any is left.
route_in_detail $build_dir/route_drc.rpt $signal_layers

# ANTENNAS
# The kit's LEF has no antenna rules, so this check can only come out empty.
check_antennas -report_file $build_dir/antenna.rpt

write_db $build_dir/routed.odb
exit
