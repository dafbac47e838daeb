set handoff_dir [file normalize [file dirname [info script]]]
source $handoff_dir/../common/platform.tcl
set_thread_count $::env(THREADS)

# READ
# The kit's cells drive the ports, and the SDC derates the value macros by
# name, so both are read beside the model.
read_kit {fakeram_256x128}
read_lef $::env(ABSTRACT)
read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design sge_top_model

# CONSTRAINTS
# The model holds no register, so the SDC's budgets count from the clock
# edge at the port here. Each input delay gets the flat session's reference
# arrival added, so that both sessions see the same external arrivals. The
# model's tables are not derated, and the SDC's derates apply to them as to
# any cell.
set reference {}
set file [open $::env(REFERENCE)]
foreach {clock side time} [read $file] {
  dict set reference $clock $side $time
}
close $file

rename set_input_delay sdc_set_input_delay
proc set_input_delay {args} {
  set clock [lindex $args [lsearch -exact $args -clock]+1]
  set value_at [lsearch -regexp $args {^-?[0-9.]+$}]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $args} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set value [expr {[lindex $args $value_at] + [dict get $::reference $clock $side]}]
    set words [lreplace $args $value_at $value_at $value]
    if {"-$side" ni $words} {
      set words [linsert $words 0 -$side]
    }
    sdc_set_input_delay {*}$words
  }
}
read_sdc $::env(SDC)
rename set_input_delay {}
rename sdc_set_input_delay set_input_delay
set_propagated_clock [all_clocks]

source $handoff_dir/port_figures.tcl
write_port_figures $::env(FIGURES) [expr {$corner eq "SS" ? {setup hold} : {hold}}]
exit
