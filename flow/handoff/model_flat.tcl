set handoff_dir [file normalize [file dirname [info script]]]

# FLAT ENGINE
# The flat timing script links and times the three netlists and ends with
# exit, which is held off so that the port figures follow in the same session.
rename exit flat_exit
proc exit {args} {}
source $handoff_dir/../flat/flat_timing.tcl
rename exit {}
rename flat_exit exit

# REFERENCE ARRIVALS
# The SDC counts each port budget from the clock arrival at a reference
# register, late for the max delays and early for the min ones. The model
# session adds these arrivals to its own input delays.
set file [open $::env(REFERENCE) w]
foreach clock {clk pclk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$clock has no reference register, so its clock tree is not propagated"
  }
  set pin [lindex $words $at+1]
  puts $file [format "%s max %.3f" $clock [get_property $pin arrival_max_rise]]
  puts $file [format "%s min %.3f" $clock [get_property $pin arrival_min_rise]]
}
close $file

source $handoff_dir/port_figures.tcl
write_port_figures $::env(FIGURES) $checks
exit
