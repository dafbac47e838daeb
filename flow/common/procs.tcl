proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# Instances of the matching masters, in name order
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# AREA AS PLACED
# Standard cells, the growth of every plain flop into its scan twin, and
# macros and blocks at their full outline.
proc measured_area {} {
  set cells 0.0
  set uplift 0.0
  set macros 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area [$master getName]]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set cells [expr {$cells + $area}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
      set uplift [expr {$uplift + [master_area SDFHx${drive}_$flavour] - $area}]
      incr flops
    }
  }
  return [dict create cells $cells uplift $uplift macros $macros flops $flops \
            total [expr {$cells + $uplift + $macros}]]
}

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# EDGE PINS
# Puts each named port on the given edge at the listed offsets, on the layer's
# tracks, with a pin of minimum width and 0.2 um depth.
proc pin_at {name edge offset layer} {
  global die_width die_height
  set width [expr {$layer eq "M6" || $layer eq "M7" ? 0.032 : 0.024}]
  switch $edge {
    left   {set x 0.1;                        set y $offset; set size "0.2 $width"}
    right  {set x [expr {$die_width - 0.1}];  set y $offset; set size "0.2 $width"}
    bottom {set x $offset; set y 0.1;                        set size "$width 0.2"}
    top    {set x $offset; set y [expr {$die_height - 0.1}]; set size "$width 0.2"}
  }
  place_pin -pin_name $name -layer $layer -location "$x $y" -pin_size $size -force_to_die_boundary
}

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc init_outline {width height} {
  global site platform_dir
  initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site
  source $platform_dir/openRoad/make_tracks.tcl
}

# First track at or after value whose pin stays clear of the straps of the
# layer by a via's enclosure and the minimum spacing; origin shifts the
# straps when the grid was laid from another origin.
proc clear_of_straps {value layer {origin 0.0}} {
  global straps
  lassign [dict get $straps $layer] first pitch width spacing
  set track_pitch [expr {$layer eq "M6" ? 0.064 : 0.048}]
  set track_offset [expr {$layer eq "M6" ? 0.016 : 0.012}]
  set keep [expr {$width / 2 + 0.016 + 0.072}]
  set value [track $value $track_offset $track_pitch]
  while 1 {
    set phase [expr {fmod($value - $origin - $first, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
    set clear 1
    foreach centre [list 0.0 [expr {$width + $spacing}] $pitch] {
      if {abs($phase - $centre) < $keep} {
        set clear 0
      }
    }
    if {$clear} {
      return $value
    }
    set value [expr {$value + $track_pitch}]
  }
}

# MACRO CLOCKS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins come off the net before the tree is
# built and go back on the nearest leaf of the register tree after it.
proc detach_macro_clocks {masters} {
  set detached {}
  foreach master $masters {
    foreach inst [instances_of $master] {
      set pin [$inst findITerm clk]
      set gate [macro_clock_gate $inst]
      if {$gate ne ""} {
        set pin [$gate findITerm CLK]
      }
      lappend detached [list $inst [$pin getNet] $gate]
      $pin disconnect
    }
  }
  return $detached
}

# The clock gate of a macro that is clocked only when accessed: the gate
# that drives its clock pin alone
proc macro_clock_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
  }
  return ""
}

# Nets of the tree above the clock gates, which the tree builder made of
# buffers alone
proc ungated_tree_nets {root} {
  set nets {}
  set todo [list $root]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc late_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  return [expr {$arrival eq "" ? 0.0 : $arrival}]
}

# Mean arrival at every scan register of the level, the APB registers on
# pclk included: the aim of the macros' clock pins.
proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    # Spare flops have their clock pins tied and no arrival
    if {![string match SDFH* [get_property $cell ref_name]] || [string match spare_* [get_full_name $cell]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Each macro gets a buffer of its own beside its clock pin, or its own clock
# gate where it has one. Its feed is the
# net of the ungated tree, other macros' own nets aside, that brings the pin
# closest to the mean arrival at the registers, nearer nets first. Two more
# rounds correct the estimate of the buffer and its wire with the arrival
# found, and the macro keeps the feed of its best round.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
  set attached {}
  foreach entry $detached {
    lassign $entry inst root gate
    lassign [[$inst findITerm clk] getAvgXY] found x y
    if {$gate ne ""} {
      # The macro's own clock gate takes the place of the buffer, sized like
      # it for the macro's clock pin
      $gate swapMaster $gate_master
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      lappend attached [list $inst $gate $root 30.0 "" 0.0]
      continue
    }
    set name "[$inst getName]_clock"
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend attached [list $inst $buffer $root 30.0 "" 0.0]
  }
  detailed_placement

  set rounds 3
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_register_arrival]
    set next {}
    foreach entry $attached {
      lassign $entry inst buffer root stage best best_error
      set input [stage_input $buffer]
      if {[$input getNet] ne "NULL"} {
        set feed [$input getNet]
        set arrival [late_arrival "[$inst getName]/clk"]
        set error [expr {abs($arrival - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best $feed
          set best_error $error
        }
        set stage [expr {$arrival - [feed_arrival $feed]}]
        $input disconnect
      }
      if {$round == $rounds} {
        $input connect $best
        lappend next [list $inst $buffer $root $stage $best $best_error]
        continue
      }
      # Nets within 50 um only, where there are any: at the top, feeds from
      # further away broke the slew limit at the macros' buffers.
      lassign [[$inst findITerm clk] getAvgXY] found x y
      set candidates {}
      set near {}
      foreach candidate [ungated_tree_nets $root] {
        if {[string match *_clock [$candidate getName]]} {
          continue
        }
        lappend candidates $candidate
        if {[net_distance $candidate $x $y] <= 50.0} {
          lappend near $candidate
        }
      }
      if {[llength $near]} {
        set candidates $near
      }
      set choice ""
      set choice_cost 0
      foreach candidate $candidates {
        set miss [expr {abs([feed_arrival $candidate] + $stage - $target)}]
        set cost [expr {$miss + 0.05 * [net_distance $candidate $x $y]}]
        if {$choice eq "" || $cost < $choice_cost} {
          set choice $candidate
          set choice_cost $cost
        }
      }
      $input connect $choice
      lappend next [list $inst $buffer $root $stage $best $best_error]
    }
    set attached $next
  }

  estimate_parasitics -placement
  set target [mean_register_arrival]
  foreach entry $attached {
    lassign $entry inst buffer
    puts [format "clock: %s from %s, %.1f ps against a register mean of %.1f ps" [$inst getName] \
            [[[stage_input $buffer] getNet] getName] [late_arrival "[$inst getName]/clk"] $target]
  }
}

proc stage_input {inst} {
  set input [$inst findITerm A]
  return [expr {$input eq "NULL" ? [$inst findITerm CLK] : $input}]
}

proc feed_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return 0.0
}

# Distance from a point to the nearest driver or load of a net
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set distance [ord::dbu_to_microns [expr {abs($inst_x - $x) + abs($inst_y - $y)}]]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [expr {$best eq "" ? 0.0 : $best}]
}

proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Detailed routing between the level's signal layers, with up to two more
# passes while the router's check finds anything. A wire that the router laid
# on M1 beside a cell's own M1 pin made the union of the two wider than the
# cell's V0 below (V0.M1.AUX.3, in the tile's first routed layout), so vias
# stay inside M1 pins and M1 carries no routing.
proc route_in_detail {report layers} {
  lassign [split $layers -] bottom top
  set options [list -bottom_routing_layer $bottom -top_routing_layer $top \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $report -verbose 1]
  detailed_route {*}$options
  for {set pass 0} {$pass < 2 && [route_violations $report] > 0} {incr pass} {
    detailed_route {*}$options
  }
}

# Reading a saved stage for the clock tree and after it: the kit at every
# corner with the partitions' views, the database, the constraints (with the
# tree built, as propagated clocks), the wire values and the layers.
proc read_stage {database tree_built} {
  read_kit_corners $::macro_masters $::blocks $::env(BLOCK_DIR)
  read_db $database
  router_settings
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_kit_parasitics
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# LIBERTY TABLES
# A value of a cell's arc at the slow corner (cell_rise for the delay,
# rise_transition for the output slew), looked up in the kit's table at an
# input slew (ps) and a load (fF), bilinear between the table's points and
# linear past its edges.
proc liberty_value {cell table slew load} {
  global lib_dir
  set flavour [expr {[string match *_SL $cell] ? "SLVT" : "LVT"}]
  set file [open "|gzip -dc [glob $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_*.lib.gz]"]
  set text [read $file]
  close $file
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    error "liberty_value: $cell is not in the $flavour inverter and buffer library"
  }
  set table [string range $text [string first "$table (" $text $start] end]
  regexp {index_1 \("([^"]*)"\)} $table -> slews
  regexp {index_2 \("([^"]*)"\)} $table -> loads
  regexp {values \(([^)]*)\)} $table -> rows
  set slews [split [string map {" " ""} $slews] ,]
  set loads [split [string map {" " ""} $loads] ,]
  set values {}
  foreach {- row} [regexp -all -inline {"([^"]*)"} $rows] {
    lappend values [split [string map {" " ""} $row] ,]
  }
  lassign [table_segment $slews $slew] row slew_share
  lassign [table_segment $loads $load] column load_share
  set corners {}
  foreach r [list $row [expr {$row + 1}]] {
    set low [lindex $values $r $column]
    set high [lindex $values $r [expr {$column + 1}]]
    lappend corners [expr {$low + $load_share * ($high - $low)}]
  }
  lassign $corners low high
  return [expr {$low + $slew_share * ($high - $low)}]
}

# Lower index of the table segment holding value, and its share along it
proc table_segment {points value} {
  set last [expr {[llength $points] - 2}]
  set index 0
  while {$index < $last && $value > [lindex $points [expr {$index + 1}]]} {
    incr index
  }
  set low [lindex $points $index]
  set high [lindex $points [expr {$index + 1}]]
  return [list $index [expr {($value - $low) / ($high - $low)}]]
}

# Copies of one partition are clocked alike inside, so their clock pins are
# brought together. The latest copy's pin sets the aim, and a copy more than
# max_gap ps ahead of it gets a delay buffer beside its pin. Each cell given
# is judged by the change it would make at the pin, from the slow corner's
# tables and the net as it stands: the cell's own delay into the pin's load,
# at the slew that the net's driver then gives, with the SDC's late derate,
# less what the driver gains once the pin's load is replaced by the cell's
# input, and less the share of the wire's delay that the pin's load caused
# (Elmore, with half the wire's capacitance). The cell whose change comes
# nearest to the measured gap is inserted. Nothing is tried and taken back.
proc balance_copies {master buffer_cells max_gap derate} {
  set copies [instances_of $master]
  if {[llength $copies] < 2} {
    return
  }
  estimate_parasitics -placement
  set aim 0.0
  foreach inst $copies {
    set aim [expr {max($aim, [late_arrival "[$inst getName]/clk"])}]
  }
  set pin_load [get_property [lindex [get_lib_pins */$master/clk] 0] capacitance]
  foreach inst $copies {
    set pin "[$inst getName]/clk"
    set gap [expr {$aim - [late_arrival $pin]}]
    puts [format "clock: %s pin %.1f ps ahead of the latest copy" [$inst getName] $gap]
    if {$gap <= $max_gap} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin]]
    set net_load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    set driver_slew [get_property [get_pins "[get_full_name [get_cells -of_objects $driver]]/A"] slew_max_rise]
    set wire_delay [expr {[late_arrival $pin] - [late_arrival [get_full_name $driver]]}]
    set wire_load [expr {$net_load - $pin_load}]
    set best ""
    set best_miss $gap
    foreach cell $buffer_cells {
      set input_load [get_property [lindex [get_lib_pins */$cell/A] 0] capacitance]
      set lighter [expr {$net_load - $pin_load + $input_load}]
      set gain [expr {[liberty_value $driver_cell cell_rise $driver_slew $net_load] \
                      - [liberty_value $driver_cell cell_rise $driver_slew $lighter]}]
      set slew [liberty_value $driver_cell rise_transition $driver_slew $lighter]
      set share [expr {($wire_load / 2 + $input_load) / ($wire_load / 2 + $pin_load)}]
      set wire_gain [expr {$wire_delay * (1 - $share)}]
      set change [expr {$derate * ([liberty_value $cell cell_rise $slew $pin_load] - $gain) - $wire_gain}]
      puts [format "clock:   %s would add %.1f ps (driver %s %.1f ps and wire %.1f ps faster)" \
              $cell $change $driver_cell $gain $wire_gain]
      set miss [expr {abs($gap - $change)}]
      if {$miss < $best_miss} {
        set best $cell
        set best_miss $miss
      }
    }
    if {$best eq ""} {
      puts [format "clock: no cell narrows the gap of %s" [$inst getName]]
      continue
    }
    set name "[$inst getName]_clock_delay"
    insert_buffer -buffer_cell $best -load_pins [get_pins $pin] -buffer_name $name -net_name $name
    estimate_parasitics -placement
    puts [format "clock: %s takes a %s, and its pin is then %.1f ps ahead" \
            [$inst getName] $best [expr {$aim - [late_arrival $pin]}]]
  }
}

# Decap and filler cells in every gap of the rows, then the supplies
proc fill_rows {} {
  set masters {}
  foreach flavour $::threshold_flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${size}_ASAP7_75t_$flavour
    }
  }
  filler_placement $masters
  global_connect
  check_placement -verbose
}

# ECO FIGURES
# Timing on the extracted wires, which reach the timer only through a SPEF
# read back, and each instance's master, so that an ECO can report what it
# changed. The router's own extraction read about 14% more wire capacitance
# than sign-off's on release 1.4's tile, and put hold slack up to 6 ps off
# it, so the ECO's wires are extracted from a written DEF by the open
# extractor that sign-off runs, with the same rules and via resistances.
proc eco_figures {spef} {
  extract_from_def $spef
  read_spef $spef
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return [dict create \
    setup [worst_slack -max] setup_tns [total_negative_slack -max] \
    setup_endpoints [sta::endpoint_violation_count max] \
    hold [worst_slack -min] hold_endpoints [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] masters $masters]
}

proc extract_from_def {spef} {
  global build_dir lef_dir
  set def $build_dir/extract.def
  write_def $def
  set lefs {}
  foreach flavour $::threshold_flavours {
    lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    lappend lefs $lef_dir/$master.lef
  }
  foreach block $::blocks {
    lappend lefs $::env(BLOCK_DIR)/$block/$block.lef
  }
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(EXTRACTOR) -no_init -exit -threads $::env(THREADS) $::flow_dir/common/extract.tcl \
    > $build_dir/extract.log 2>@1
}

# ECO OPENING AND CLOSING
# A level's ECO opens the routed database, measures it, and takes the fill
# out for the edits. The closing legalizes the changed cells, routes the
# changed nets incrementally, fills again, measures once more and writes the
# figures before and after, with the cells added, removed and resized.
proc eco_open {} {
  read_stage $::build_dir/routed.odb 1
  set before [eco_figures $::build_dir/eco_before.spef]
  remove_fillers
  global_route -start_incremental
  return $before
}

proc eco_close {before} {
  global build_dir
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
  fill_rows
  route_in_detail $build_dir/eco_drc.rpt $::signal_layers
  set after [eco_figures $build_dir/eco_after.spef]

  set old [dict get $before masters]
  set new [dict get $after masters]
  set added 0
  set resized 0
  set removed 0
  foreach {name master} $new {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {![dict exists $old $name]} {
      incr added
    } elseif {[dict get $old $name] ne $master} {
      incr resized
    }
  }
  foreach {name master} $old {
    if {![dict exists $new $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr removed
    }
  }

  set file [open $build_dir/eco.rpt w]
  puts $file [format "%-34s %12s %12s" figure before after]
  foreach {key label} {setup "worst setup slack (ps)" setup_tns "total negative setup slack (ps)"
                       setup_endpoints "setup violating endpoints" hold "worst hold slack (ps)"
                       hold_endpoints "hold violating endpoints" slew "max slew violations"
                       capacitance "max capacitance violations" fanout "max fanout violations"} {
    puts $file [format "%-34s %12s %12s" $label [eco_value $before $key] [eco_value $after $key]]
  }
  puts $file [format "cells added %d, removed %d, resized %d" $added $removed $resized]
  close $file
  puts [read [set file [open $build_dir/eco.rpt]]]
  close $file
  write_db $build_dir/eco.odb
}

proc eco_value {figures key} {
  set value [dict get $figures $key]
  return [expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}]
}

# CELL COUNTS
# Placed cells by kind, named as the flow names what it inserts. Synthesis
# gives the logic, and physical-only cells (taps, decaps, fillers) serve no
# net.
proc write_cell_counts {path} {
  set kinds {logic ports repair hold clock physical macros}
  set counts [dict create]
  foreach kind $kinds {
    dict set counts $kind 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set kind physical
    } elseif {[regexp {^hold[0-9]} $name]} {
      set kind hold
    } elseif {[regexp {^(input|output|input_port)[0-9]} $name]} {
      set kind ports
    } elseif {[regexp {^(load_slew|rebuffer|fanout|max_length|split|wire|gate_clone|max_cap)[0-9]} $name]} {
      set kind repair
    } elseif {[regexp {^(clkbuf|clkload|clknet|cts)|_clock(_buffer|_delay)} $name]} {
      set kind clock
    } else {
      set kind logic
    }
    dict incr counts $kind
  }
  set file [open $path w]
  foreach kind $kinds {
    puts $file [format "%-10s %8d" $kind [dict get $counts $kind]]
  }
  set placed [expr {[dict get $counts logic] + [dict get $counts ports] + [dict get $counts repair] \
                    + [dict get $counts hold] + [dict get $counts clock]}]
  puts $file [format "%-10s %8d" placed $placed]
  close $file
}

# The tree's new cells legalized and tied to the supplies, and its figures
proc settle_tree {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  report_clock_skew
  report_clock_latency
}

# Masters that carry no logic, left out of a written netlist
proc physical_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# PATH LISTS
# The worst setup path of each of the worst endpoints: startpoint, endpoint
# and slack in ps, for sorting into path classes.
proc write_path_list {path count} {
  set file [open $path w]
  puts $file "startpoint\tendpoint\tslack_ps"
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $file [format "%s\t%s\t%.1f" $start $end [get_property $path_end slack]]
  }
  close $file
}

# Every hold buffer with the pins that its chain of hold buffers ends on, and
# the setup slack through it. A chain that ends only on scan inputs serves a
# shift path, any other a functional one.
proc hold_chain_sinks {inst} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^hold[0-9]} [$load getName]]} {
      lappend sinks {*}[hold_chain_sinks $load]
    } else {
      lappend sinks [$load getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc hold_kind {sinks} {
  if {![llength $sinks]} {
    return unconnected
  }
  foreach sink $sinks {
    if {![regexp {/SI$} $sink]} {
      return functional
    }
  }
  return shift
}

proc write_hold_buffers {path} {
  set file [open $path w]
  puts $file "buffer\tmaster\tkind\tsetup_slack_ps\tsinks"
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]} $name]} {
      continue
    }
    set sinks [hold_chain_sinks $inst]
    set kind [hold_kind $sinks]
    set slack [get_property [get_pins $name/Y] slack_max]
    puts $file [format "%s\t%s\t%s\t%.1f\t%s" $name [[$inst getMaster] getName] $kind $slack [join $sinks ,]]
  }
  close $file
}

# STREAM PORT REGISTERS
# Clock pins of the registers that the stream inputs feed (side in), that
# feed the stream outputs (side out), or both (side any), and how far their
# clock arrives from the mean at the top's registers
proc stream_port_registers {{side any}} {
  set inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
  set outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
  set found {}
  if {$side ne "out"} {
    lappend found {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {$side ne "in"} {
    lappend found {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set pins {}
  foreach pin $found {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match SDFH* [get_property $cell ref_name]]} {
      dict set pins [get_full_name $cell]/CLK 1
    }
  }
  return [dict keys $pins]
}

# Mean arrival at the registers that clk reaches, macros and partitions
# aside: the reference of the stream budgets, as sign-off's port register
# check takes it. The APB registers on pclk arrive some 100 ps earlier, and
# counting them in put the mean 13.6 ps low on release 1.6's tree.
proc clock_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [late_arrival [get_full_name $pin]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc port_register_offsets {pins} {
  set mean [clock_register_mean]
  set offsets [lmap pin $pins {expr {[late_arrival $pin] - $mean}}]
  puts [format "clock: %d port registers from %+.1f to %+.1f ps of the mean of %.1f ps" [llength $pins] \
          [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
}


# HOLD BY PATH CLASS
# Endpoints of each path class that has a hold target of its own. The rest
# (register D pins and clock gate enables) are the functional class.
proc hold_class_pins {} {
  set inputs [get_ports -quiet [all_inputs -no_clocks]]
  set ports [concat [all_outputs] [get_fanout -from $inputs -endpoints_only -flat]]
  set classes [dict create port [lsort -unique $ports]]
  dict set classes scan [get_pins -quiet */SI]
  set macros [get_cells -quiet -filter "ref_name =~ fakeram*"]
  dict set classes macro [expr {[llength $macros] ? [get_pins -of_objects $macros -filter "direction == input"] : {}}]
  set blocks [get_cells -quiet -filter "ref_name == sge_tile || ref_name == sge_merge"]
  dict set classes partition [expr {[llength $blocks] ? [get_pins -of_objects $blocks -filter "direction == input"] : {}}]
  return $classes
}

# Hold repair keeps this much setup slack on the wires it estimates: the
# floor of +20 ps and 5 ps for what routing then takes. With none, a port
# buffer of the top's m_axis_tready path was resized to a hold cell and the
# path ended 1.1 ps short of setup once routed.
set hold_setup_guard 25

# Classes whose hold repair takes plain buffers, not the hold-buffer cells.
# The macros' data pins sit at the end of long pin wires, where the
# hold-buffer cells' weak output broke the 320 ps slew limit (169 pins of
# the tile). A level may add classes in its setup.
set hold_cell_barred_classes {macro}

# One hold repair a class, each to its own margin, with the other classes'
# hold checks set aside for that pass. targets: class and margin (ps) in
# pairs; a class that is not named is left as it stands. Ports come first, so
# that a register behind a port keeps the port's margin.
proc repair_hold_by_class {targets} {
  set classes [hold_class_pins]
  set claimed {}
  dict for {class pins} $classes {
    dict set classes $class [lmap pin $pins {
      if {[dict exists $claimed [get_full_name $pin]]} continue
      dict set claimed [get_full_name $pin] 1
      set pin
    }]
  }
  foreach {class margin} $targets {
    set others {}
    dict for {other pins} $classes {
      if {$other ne $class} {
        lappend others {*}$pins
      }
    }
    puts [format "hold: class %s to %.1f ps" $class $margin]
    if {[llength $others]} {
      set_false_path -hold -to $others
    }
    # Some classes get plain buffers (hold_cell_barred_classes).
    if {$class ni $::hold_cell_barred_classes} {
      unset_dont_use [get_lib_cells $::hold_cells]
    }
    repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_guard -skip_pin_swap {*}[hold_repair_options]
    set_dont_use [get_lib_cells $::hold_cells]
    if {[llength $others]} {
      unset_path_exceptions -hold -to $others
    }
  }
}

# Whether an end of a class with a floor of its own (hold_class_floors,
# class and ps in pairs) stands under it
proc class_floor_missed {} {
  set classes [hold_class_pins]
  foreach {class floor} $::hold_class_floors {
    foreach pin [dict get $classes $class] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $floor} {
        puts [format "hold: %s at %.1f ps, under the %s floor of %.1f ps" [get_full_name $pin] $slack $class $floor]
        return 1
      }
    }
  }
  return 0
}

# HOLD, LAST
# The last change to a level's netlist, on the routed and extracted wires,
# in an ECO round that is open: every class to its target, routed and
# extracted again, and up to two more rounds for the few ends that the new
# buffers' own wires left under the floor.
proc repair_hold_rounds {before} {
  for {set round 1} {1} {incr round} {
    repair_hold_by_class $::hold_targets
    eco_close $before
    set worst [worst_slack -min]
    puts [format "hold: worst %.1f ps after round %d, floor %.1f ps" $worst $round $::hold_floor]
    if {($worst >= $::hold_floor && ![class_floor_missed]) || $round == 3} {
      return
    }
    remove_fillers
    global_route -start_incremental
  }
}
