set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl
source $flow_dir/common/procs.tcl
set_thread_count $::env(THREADS)

# READ
# The partitions come in as their timing views at the corner, as in the top's
# sign-off run.
read_kit {fakeram_256x128}
foreach view $::env(VIEWS) {
  read_liberty $view
}
read_db $::env(DATABASE)

# CONSTRAINTS AND PARASITICS
# With the tree built, the SDC picks its port reference register from the
# arrivals, so the parasitics are read before it, and again after it so that
# the port loads are timed.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_parasitic_annotation

# REGISTER MEAN
# The budgets count from the mean over the registers that clk reaches, macros
# and partitions aside. Spare flops have their clock pins tied, so clk reaches
# none of them. The flow's own mean_register_arrival takes the pclk registers
# too, so it is not used here.
proc clock_sinks {} {
  set blocks {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $blocks} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc sink_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set sinks [clock_sinks]
if {![llength $sinks]} {
  error "no register is clocked by clk"
}
set inputs [stream_port_registers in]
set outputs [stream_port_registers out]

# DELAYED PIN
# The failing case clocks the port register nearest the mean DELAY_PS late. A
# latency set on the pin would time its clock as ideal from there, so the
# delay goes onto the wire into the pin as an SDF increment. The timer derates
# it like the wire, so a second increment takes the first one's derate out.
proc delay_wire {pin delay sdf} {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
  set delay [format %.4f $delay]
  set escaped [lmap name [list $driver $pin] {regsub -all {[^A-Za-z0-9_/]} $name {\\&}}]
  set file [open $sdf w]
  puts $file "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"sge_top\") (TIMESCALE 1ps)"
  puts $file "  (CELL (CELLTYPE \"sge_top\") (INSTANCE)"
  puts $file "    (DELAY (INCREMENT (INTERCONNECT [join $escaped] (${delay}::$delay) (${delay}::$delay))))))"
  close $file
  read_sdf $sdf
}

if {[info exists ::env(DELAY_PS)] && $::env(DELAY_PS) ne ""} {
  set delay $::env(DELAY_PS)
  set mean [sink_mean $sinks]
  set target ""
  foreach pin [lsort -unique [concat $inputs $outputs]] {
    set offset [expr {abs([get_property [get_pins $pin] arrival_max_rise] - $mean)}]
    if {$target eq "" || $offset < $nearest} {
      set target $pin
      set nearest $offset
    }
  }
  set before [get_property [get_pins $target] arrival_max_rise]
  set stem [file rootname $::env(OUT)]
  delay_wire $target $delay ${stem}_first.sdf
  set first [expr {[get_property [get_pins $target] arrival_max_rise] - $before}]
  if {$first <= 0} {
    error "the increment on the wire into $target left its arrival where it was"
  }
  delay_wire $target [expr {$delay * $delay / $first - $delay}] ${stem}_second.sdf
  set after [get_property [get_pins $target] arrival_max_rise]
  puts [format "port registers: %s delayed from %.2f to %.2f ps" $target $before $after]
}

# OFFSETS
set file [open $::env(OUT) w]
puts $file [format "mean\t%.3f\t%d" [sink_mean $sinks] [llength $sinks]]
foreach side {in out} pins [list $inputs $outputs] {
  foreach pin $pins {
    puts $file [format "register\t%s\t%s\t%.3f" $pin $side [get_property [get_pins $pin] arrival_max_rise]]
  }
}
if {[info exists target]} {
  puts $file [format "delayed\t%s\t%s\t%.3f\t%.3f" $target $delay $before $after]
}
close $file
exit
