# BOUNDARY PADS, ONE ROUND
# Sourced by boundary.tcl on a database that it has read and opened for
# changes.

# PADS
# port -> {side clock edges}, edges as edge and pad (ps) in pairs
set pads [dict create]
set file [open $::env(BOUNDARY_PADS)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] pin clock side edge excess pad
  if {[dict exists $pads $pin] && [dict get $pads $pin clock] ne $clock} {
    error "boundary: $pin has arcs from two clocks"
  }
  dict set pads $pin side $side
  dict set pads $pin clock $clock
  dict set pads $pin edges $edge $pad
}
close $file
if {![dict size $pads]} {
  error "boundary: no pads in $::env(BOUNDARY_PADS)"
}

# DELAYS
# Each padded port's own early delay replaces the constraints' one, on the
# edges that need padding only: at SS against the clock's edge at the port,
# as the model counts it, and at FF against the clock pin of the register at
# the edge's worst path (see boundary.tcl). The hold slack of an edge is read with a delay of 0 and of
# 10 ps, which gives how it follows the delay, and the delay is then set so
# that the slack is short by the pad, which the repair makes up. Delays of
# one clock and edge on a port do not replace each other, so each setting
# clears the port's early delays first.
proc set_port_delays {pads values} {
  dict for {pin entry} $pads {
    set port [get_ports $pin]
    set clock [dict get $entry clock]
    set side [dict get $entry side]
    if {$side eq "in"} {
      unset_input_delay -min -clock $clock $port
    } else {
      unset_output_delay -min -clock $clock $port
    }
    dict for {edge pad} [dict get $entry edges] {
      set value [dict get $values $pin $edge]
      set reference {}
      if {[dict exists $::references $pin $edge]} {
        set reference [list -reference_pin [get_pins [dict get $::references $pin $edge]]]
      }
      if {$side eq "in"} {
        set_input_delay -min -$edge $value -clock $clock -add_delay {*}$reference $port
      } else {
        set_output_delay -min -$edge $value -clock $clock -add_delay {*}$reference $port
      }
    }
  }
}

# The hold path ends of an edge at the session's padded corner
set padded_scene [expr {$corner eq "SS" ? {} : [list -corner $corner]}]
proc edge_ends {pin side edge} {
  set port [get_ports $pin]
  set ends [expr {$side eq "in" ? [find_timing_paths -path_delay min -${edge}_from $port -group_path_count 4 -endpoint_path_count 1 {*}$::padded_scene] \
                                : [find_timing_paths -path_delay min -${edge}_to $port -group_path_count 4 -endpoint_path_count 1 {*}$::padded_scene]}]
  if {![llength $ends]} {
    error "boundary: no hold path for $pin ($edge)"
  }
  return [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
}

proc edge_slack {pin side edge} {
  return [lindex [edge_ends $pin $side $edge] 0 0]
}

# The clock pin of the register at an edge's worst path: its end for an
# input, its start for an output. A partition's scan input is checked
# against the partition's clock pin, which is named after the clock.
proc worst_register_clock {pin side edge clock_name} {
  set end [lindex [edge_ends $pin $side $edge] 0 1]
  # A path's start is the register's output pin, not its clock pin
  set register_pin [get_property $end [expr {$side eq "in" ? "endpoint" : "startpoint"}]]
  set cell [get_full_name [get_cells -of_objects $register_pin]]
  set clock [get_pins -quiet $cell/CLK]
  if {$clock eq ""} {
    set clock [get_pins -quiet $cell/$clock_name]
  }
  if {$clock eq "" || ![get_property $clock is_clock]} {
    error "boundary: the worst path of $pin ($edge) has no register clock pin"
  }
  return [get_full_name $clock]
}

# pin -> edge -> slack, each edge at one delay
proc slacks_at {pads value} {
  set values [dict create]
  dict for {pin entry} $pads {
    dict for {edge pad} [dict get $entry edges] {
      dict set values $pin $edge $value
    }
  }
  set_port_delays $pads $values
  set slacks [dict create]
  dict for {pin entry} $pads {
    dict for {edge pad} [dict get $entry edges] {
      dict set slacks $pin $edge [edge_slack $pin [dict get $entry side] $edge]
    }
  }
  return $slacks
}

set references [dict create]
if {$corner ne "SS"} {
  slacks_at $pads 0
  dict for {pin entry} $pads {
    dict for {edge pad} [dict get $entry edges] {
      dict set references $pin $edge [worst_register_clock $pin [dict get $entry side] $edge [dict get $entry clock]]
    }
  }
}
set at_0 [slacks_at $pads 0]
set at_10 [slacks_at $pads 10]
set values [dict create]
set aims {}
dict for {pin entry} $pads {
  dict for {edge pad} [dict get $entry edges] {
    set slope [expr {([dict get $at_10 $pin $edge] - [dict get $at_0 $pin $edge]) / 10.0}]
    if {abs(abs($slope) - 1) > 0.01} {
      error [format "boundary: the slack of %s (%s) moves by %.3f ps a ps of delay" $pin $edge $slope]
    }
    dict set values $pin $edge [expr {(-$pad - [dict get $at_0 $pin $edge]) / $slope}]
    lappend aims [list $pin [dict get $entry side] $edge $pad]
  }
}
set_port_delays $pads $values
# The slack of every padded edge must now stand at minus its pad.
foreach aim $aims {
  lassign $aim pin side edge pad
  set slack [edge_slack $pin $side $edge]
  if {abs($slack + $pad) > 0.05} {
    error [format "boundary: %s (%s) stands at %.2f ps, not at -%.2f ps" $pin $edge $slack $pad]
  }
}
puts [format "boundary: %d edges of %d ports to pad at %s, by up to %.2f ps" [llength $aims] [dict size $pads] \
        $corner [tcl::mathfunc::max {*}[lmap aim $aims {lindex $aim 3}]]]

# REPAIR
# Other ends met hold in the ECO and only gain from the pads, so they stand
# above a margin of 0 and are left as they are. The pads are plain buffers:
# the hold-buffer cells fall far slower than they rise (HB3xp67 at SS, 42 ps
# rising against 60 ps falling on the stream input 48), so a pad sized for a
# rising arc took more of the falling path's setup. On the first trial, with
# them, the SS round left 9 tables of the stream inputs 48 to 59 short of
# release 1.4's arcs at the setup guard; with plain buffers, 4.
# The setup guard is set in boundary.tcl.
repair_timing -hold -hold_margin 0 -setup_margin $boundary_setup_guard -skip_pin_swap {*}[hold_repair_options]

proc short_edges {aims report} {
  set short 0
  foreach aim $aims {
    lassign $aim pin side edge pad
    set slack [edge_slack $pin $side $edge]
    if {$slack < 0} {
      incr short
      if {$report} {
        puts [format "boundary: %s (%s) still %.2f ps short at %s" $pin $edge [expr {-$slack}] $::corner]
      }
    }
  }
  return $short
}

# FINE PADS
# The repair pads with one buffer cell, the plain BUFx2 of the low
# threshold, some 17 ps rising and 22 ps falling at SS on a pad chain. An
# edge short by less than that, on a port whose setup keeps less than one
# such cell above the guard, is left short: the stream input 53 stood 9 ps
# short of its SS arc with 43 ps of setup. The edges still short get a
# second repair with the kit's smallest step, the super-low-threshold BUFx2
# alone, about 14 ps rising and 18 ps falling.
set fine_cell BUFx2_ASAP7_75t_SL
if {[short_edges $aims 0]} {
  set others [get_lib_cells -quiet [lmap pattern {BUF* HB*} {string cat */$pattern}]]
  set others [lsearch -all -inline -not -exact [lmap cell $others {get_name $cell}] $fine_cell]
  set_dont_use [get_lib_cells $others]
  repair_timing -hold -hold_margin 0 -setup_margin $boundary_setup_guard -skip_pin_swap {*}[hold_repair_options]
  unset_dont_use [get_lib_cells $others]
  set_dont_use $dont_use_cells
}

# TRIM
# An edge short by less than the fine cell's step, on a port whose setup
# keeps less than that step above the guard, is closed by resizing buffers
# already on its path: each takes the plain buffer, of either threshold,
# that raises the edge's hold slack most while setup at SS through it stays
# above the guard. On release 1.6's layout the stream input 53 stood 4.0 ps
# short at FF with 31.9 ps of setup, where the fine cell takes 14 to 18 ps.
# Size is no guide to speed here: BUFx3 is faster than BUFx4 on these pads.
set trim_masters {}
foreach threshold {L SL} {
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
    set name ${size}_ASAP7_75t_$threshold
    if {[llength [get_lib_cells -quiet */$name]] && $name ni $dont_use_cells} {
      lappend trim_masters $name
    }
  }
}

# Setup at SS, the session's only scene in an SS round
set setup_scene [expr {$corner eq "SS" ? {} : [list -corner SS]}]
proc setup_through {instance} {
  set paths [find_timing_paths -path_delay max -through [get_pins $instance/Y] -group_path_count 1 {*}$::setup_scene]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

# The worst hold slack over a port's padded edges
proc port_slack {pin side edges} {
  return [tcl::mathfunc::min {*}[lmap edge $edges {edge_slack $pin $side $edge}]]
}

proc trim_port {pin side edges} {
  set buffers {}
  foreach edge $edges {
    set end [lindex [edge_ends $pin $side $edge] 0 1]
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [string match BUFx* [get_property $cell ref_name]]
          && [get_full_name $cell] ni $buffers} {
        lappend buffers [get_full_name $cell]
      }
    }
  }
  set changes 0
  foreach instance $buffers {
    set slack [port_slack $pin $side $edges]
    if {$slack >= 0} {
      break
    }
    set current [get_property [get_cells $instance] ref_name]
    set best $current
    set best_slack $slack
    foreach master $::trim_masters {
      if {$master eq $current || [catch {replace_cell $instance $master}]} {
        continue
      }
      set trial [port_slack $pin $side $edges]
      if {$trial > $best_slack + 0.05 && [setup_through $instance] >= $::boundary_setup_guard} {
        set best $master
        set best_slack $trial
      }
    }
    replace_cell $instance $best
    if {$best ne $current} {
      incr changes
    }
  }
  return $changes
}

set port_sides [dict create]
set port_edges [dict create]
foreach aim $aims {
  lassign $aim pin side edge pad
  dict set port_sides $pin $side
  dict lappend port_edges $pin $edge
}
set trimmed 0
dict for {pin edges} $port_edges {
  if {[port_slack $pin [dict get $port_sides $pin] $edges] < 0} {
    incr trimmed [trim_port $pin [dict get $port_sides $pin] $edges]
  }
}
puts "boundary: $trimmed buffers resized on ports still short"
puts "boundary: [short_edges $aims 1] of [llength $aims] edges short after the repair, on its estimate"

# ELECTRICAL
# A pad can land at the far end of a long wire: at the port of a scan output
# whose driver sat 362 um away, the pad's input took a slew of 510 ps at SS
# against the limit of 320 ps, which the port itself had not been held to.
# Such wires are buffered again.
repair_design
report_check_types -max_slew -max_capacitance -violators

