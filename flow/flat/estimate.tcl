set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl
set_thread_count $::env(THREADS)

# The Liberty files set the units that the SPEF is written in
foreach flavour $liberty_flavours {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib [glob $lib_dir/fakeram*.lib] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set_kit_parasitics
estimate_parasitics -placement -spef_file $::env(SPEF)
exit
