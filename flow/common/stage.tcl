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

# ROUTER SETTINGS
# Settings of the router's own come from the tool folder: a proc called once
# a database is read, and the options of its own that hold repair takes.
# Without them neither does anything.
proc router_settings {} {}
proc hold_repair_options {} {
  return {}
}
if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
  source $::env(ROUTER_SETTINGS)
}
set_thread_count $::env(THREADS)
