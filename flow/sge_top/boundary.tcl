source [file dirname [info script]]/../common/stage.tcl

# BOUNDARY
# Rounds of the stage that holds the engine's ports to release 1.4's timing
# model: a chip closed against that model must be able to take this one
# without a new hold check, so no hold arc may rise and no clock-to-output
# arc fall by more than 1 ps. boundary.py runs the rounds.
#
# A round of kind ports (BOUNDARY_MODE) comes first. It puts a buffer at each
# input port in BOUNDARY_PORTS, those whose pin the slow model gives more
# than 5 fF. Their input buffers sat by the registers, so the pin drove the
# whole wire across the west end (up to 24 fF at SS, where release 1.4's pins
# of the same ports had 2 to 17 fF): the chip's driver would take that delay,
# which the model leaves out of its arcs, and the stream inputs 48 to 59
# could not then be padded to release 1.4's arcs within the setup guard.
#
# A round of kind pads pads the port paths of one corner's model that stand
# past release 1.4's arcs (BOUNDARY_PADS, from the pads command of the model
# arcs script), each by its own amount, through a hold repair against a delay
# of each port's own. Each corner needs a different delay at the same port.
# A round at SS times that corner alone, so that its delays bind nowhere
# else, and guards setup there. A round at FF times both corners, so that
# setup stays guarded at SS: its delays count from the clock pin of the
# register at the port's worst path, which takes the clock tree out of the
# slack at each corner, and the slower SS delays then leave those checks
# met there. Padding only adds delay on a port's path, so a round at one
# corner can only lower the other corner's hold arcs and raise its
# clock-to-output.

# READ
# The kit and the partitions' views, the database, the constraints and the
# wires as sign-off extracts them, so that the setup guard stands where
# sign-off will judge it; the pads are set from the model's own figures and
# only the change of each slack counts.
if {$corner eq "SS"} {
  read_kit $macro_masters
  foreach block $blocks {
    read_lef $::env(BLOCK_DIR)/$block/$block.lef
    read_liberty $::env(BLOCK_DIR)/$block/${block}_ss.lib
  }
  read_db $::env(BOUNDARY_IN)
  router_settings
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_kit_parasitics
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_stage $::env(BOUNDARY_IN) 1
}
extract_from_def $build_dir/boundary.spef
read_spef $build_dir/boundary.spef

# SETUP GUARD
# The floor of +20 ps and 2 ps for the pads' own wires, which are short and
# by the registers: the rounds of the trials lost at most 1.6 ps of setup
# between the repair's estimate and the routed wires. The ECO's guard of
# 25 ps left the stream inputs 49 and 53 up to 6.1 ps past release 1.4's FF
# arcs.
set boundary_setup_guard 22

# PORT BUFFERS
# The size that the constraints give the chip's drivers, with a light input
# pin and little delay into the wire, as the setup slack of these ports is
# what the pads then spend. The super-low threshold gives a smaller ratio of
# slow to fast delay, which leaves more setup for the pads at FF: with the
# low one, the stream inputs 49 and 53 were left up to 6.7 ps past release
# 1.4's FF arcs, with this one up to 6.1 ps (before the fine pads).
set port_buffer_cell BUFx4_ASAP7_75t_SL

# A buffer at the pin adds up to 25 ps to the port's paths at SS, so a port
# with less setup than that above the guard keeps its heavy pin: on
# m_axis_tready, whose paths run through the output queue's control, the
# buffer took the top from +29.7 to +8.4 ps.
set port_buffer_cost 25.0

proc buffer_ports {list} {
  set block [ord::get_db_block]
  set count 0
  set kept 0
  set file [open $list]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} {
      continue
    }
    set pin [lindex [split $line "\t"] 0]
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "boundary: no port $pin"
    }
    set paths [find_timing_paths -path_delay max -from [get_ports $pin] -group_path_count 1]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {$slack < $::boundary_setup_guard + $::port_buffer_cost} {
        puts [format "boundary: %s keeps its heavy pin, with %.1f ps of setup" $pin $slack]
        incr kept
        continue
      }
    }
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $::port_buffer_cell -net [[$bterm getNet] getName] -location [list $x $y] \
      -buffer_name input_port -net_name input_port_net
    incr count
  }
  close $file
  if {!$count && !$kept} {
    error "boundary: no ports in $list"
  }
  puts "boundary: $count input ports buffered at the pin with $::port_buffer_cell, $kept kept"
}

remove_fillers
global_route -start_incremental
if {$::env(BOUNDARY_MODE) eq "ports"} {
  buffer_ports $::env(BOUNDARY_PORTS)
} else {
  source [file dirname [info script]]/boundary_pads.tcl
}

# CLOSE
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BOUNDARY_WORK)/congestion.rpt
fill_rows
route_in_detail $::env(BOUNDARY_WORK)/drc.rpt $signal_layers
write_db $::env(BOUNDARY_OUT)
exit
