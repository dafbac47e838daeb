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
# Setup and limits only. Hold is repaired once, on the routed and extracted
# wires, whose error against sign-off is the least; a hold buffer placed on
# an estimate is never taken out again.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

# ESTIMATE
# Slack on the global routes is what ideas are judged by, so the paths and
# the hold buffers are listed here, and the netlist and the wires' estimate
# are written for flat timing (one SPEF a corner).
estimate_parasitics -global_routing -spef_file $build_dir/groute.spef
report_worst_slack -max
report_worst_slack -min
report_tns
write_path_list $build_dir/groute_paths.tsv 400
write_hold_buffers $build_dir/groute_hold.tsv
write_verilog -remove_cells [physical_masters] $build_dir/groute.v

write_db $build_dir/groute.odb
exit
