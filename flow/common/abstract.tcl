set flow_dir [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/common/platform.tcl
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

# READ
# One corner a session, so the view takes that corner's clock-to-output.
read_kit $macro_masters
read_db $build_dir/placed.odb
read_sdc $::env(SDC)
set_kit_parasitics
estimate_parasitics -placement

# VIEWS
set suffix [string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$suffix $build_dir/${design}_$suffix.lib
exit
