source [file dirname [info script]]/stage.tcl

# READ
read_stage $build_dir/groute.odb 1

# GLOBAL ROUTE
# The guides of the repaired placement are made again for the detailed router.
global_route -congestion_report_file $build_dir/congestion_final.rpt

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
