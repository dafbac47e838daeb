# Opening of every layout stage: the kit, the flow's procedures, the level's
# settings and the pinned thread count. A stage script sources this file
# first.
set flow_dir [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/common/platform.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)
