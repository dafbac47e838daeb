source [file dirname [info script]]/stage.tcl

# READ
read_kit $macro_masters
foreach block $blocks {
  read_lef $::env(BLOCK_DIR)/$block/$block.lef
  read_liberty $::env(BLOCK_DIR)/$block/${block}_ss.lib
}
read_db $build_dir/floorplan.odb
router_settings
read_sdc $::env(SDC)
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# PORT BUFFERS
# Every switching port gets a buffer by its pin: an output drives the channel
# and the next partition's input, an input keeps the wire outside off the
# logic. At the top, nets from one partition's pin to another's are straight
# wires across a channel, and repair leaves them alone.
buffer_ports -inputs -outputs
foreach net [[ord::get_db_block] getNets] {
  set ends [$net getITerms]
  if {[llength $ends] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set between 1
  foreach iterm $ends {
    if {[[[$iterm getInst] getMaster] getName] ni $blocks} {
      set between 0
    }
  }
  if {$between} {
    $net setDoNotTouch 1
  }
}

# FIRST PLACEMENT
# Only to give the flops a location for the chain order
global_placement -density 0.6 -skip_io -skip_nesterov_place

# SCAN STITCH
# The first register of every synchronizer is named meta, and chains run in
# bands of 10 um. These chains only give placement the scan nets' pull: they
# are stitched again by clock leaf once the tree is built.
scan_stitch $scan_chains {*.meta*} 10.0 $build_dir/scan_chains_placed.txt

# GLOBAL PLACEMENT
# A local density of 60% keeps each partition's logic together by its
# macros' pins instead of spread over the whole free area.
global_placement -density 0.6 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# REPAIR
# The fanout bound gives scan_en, the resets and other wide nets a buffer tree.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design

# SETUP REPAIR
# Sizing, threshold swaps and buffers, with logic and pins kept as
# synthesized, so that the placed netlist stays easy to prove.
repair_timing -setup -sequence "sizeup,swap,buffer" -skip_pin_swap
report_design_area

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
# An illegal placement or a floating supply stops the stage. Constraint gaps
# go to a report that the floorplan check reads.
check_power_grid -net VDD
check_power_grid -net VSS
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $build_dir/check_setup.rpt

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/place_timing.rpt
report_design_area > $build_dir/place_area.rpt

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog -remove_cells $tap_cell $build_dir/placed.v
exit
