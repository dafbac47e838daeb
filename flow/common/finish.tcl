source [file dirname [info script]]/stage.tcl

# READ
# The ECO's database, or that of a stage after it (FINISH_FROM)
read_stage $build_dir/[expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "eco.odb"}] 1

# ROUTER CHECK
detailed_route -check_only -output_drc $build_dir/final_drc.rpt

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [physical_masters] $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc

# EXTRACTION
# Timing sees the extracted wires only once the SPEF is read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# TIMING
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -scene FF \
  >> $build_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
report_clock_skew
report_design_area
write_cell_counts $build_dir/cells.rpt
exit
