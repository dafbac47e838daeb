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

# First track at or after value whose pin (minimum width, minimum spacing)
# stays clear of the straps of the layer; origin shifts the straps when the
# grid was laid from another origin.
proc clear_of_straps {value layer {origin 0.0}} {
  global straps
  lassign [dict get $straps $layer] first pitch width spacing
  set track_pitch [expr {$layer eq "M6" ? 0.064 : 0.048}]
  set track_offset [expr {$layer eq "M6" ? 0.016 : 0.012}]
  set keep [expr {$width / 2 + 0.016 + 0.04}]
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
      lappend detached [list $inst [$pin getNet]]
      $pin disconnect
    }
  }
  return $detached
}

proc tree_leaves {root} {
  set leaves {}
  set todo [list $root]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [string match SDFH* [$master getName]]} {
        lappend leaves $net
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

# Each macro gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer, so that it sits at the depth of the
# leaves and the long wire is on the net above them.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst root
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $root] {
      foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $iterm
          set best_distance $distance
        }
      }
    }
    set clock_pin [$inst findITerm clk]
    if {$best eq ""} {
      $clock_pin connect $root
      continue
    }
    set leaf_buffer [$best getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set name "[$inst getName]_clock"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock: [$inst getName] fed beside its pin from [$feed getName]"
  }
}
