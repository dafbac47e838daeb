source [file dirname [info script]]/../common/stage.tcl

# READ
# The SDC picks the reference register of each port budget from the clock
# arrivals, so the extracted parasitics are read before it.
read_kit_corners $macro_masters $blocks $::env(BLOCK_DIR)
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# WRITE
write_sdc -no_timestamp $::env(OUT)
exit
