# SPARE CELLS
# A group is named spare_<group>_<kind>_<index> instance by instance, and the
# scan stitch and the floorplan check recognize spare cells by that name
# alone. Every input is held low by one of the group's two tie cells, one for
# the flop and one for the gates, and every output stays open.
set spare_kinds {
  inv   INVx1   2
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  aoi22 AOI22x1 1
  oai21 OAI21x1 1
  buf   BUFx2   1
  flop  SDFHx1  1
}

# Rows of the level, each as {y x0 x1 height orientation origin site}, in dbu
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$site getHeight] \
                    [$row getOrient] $origin_x [$row getSpacing]]
  }
  return $rows
}

# Taken stretches of each row height: placed cells, macros, blocks and
# placement blockages
proc spare_obstacles {rows} {
  set levels {}
  foreach row $rows {
    dict set levels [lindex $row 0] 1
  }
  set levels [lsort -integer [dict keys $levels]]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set taken {}
  set height [lindex $rows 0 3]
  foreach box $boxes {
    set low [$box yMin]
    set high [$box yMax]
    if {$high - $low <= $height} {
      dict lappend taken $low [list [$box xMin] [$box xMax]]
      continue
    }
    foreach y $levels {
      if {$y + $height > $low && $y < $high} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $taken
}

# Points where a register can stand: every fifth row height and every 2 um
# along each row, row ends included
proc spare_samples {rows} {
  set step [ord::microns_to_dbu 2.0]
  set samples {}
  foreach row $rows {
    lassign $row y x0 x1 height
    if {($y / $height) % 5 != 0} {
      continue
    }
    set middle [expr {$y + $height / 2}]
    for {set x $x0} {$x < $x1} {incr x $step} {
      lappend samples [list $x $middle]
    }
    lappend samples [list $x1 $middle]
  }
  return $samples
}

proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc spare_uncovered {samples sites reach} {
  set left {}
  foreach sample $samples {
    set covered 0
    foreach site $sites {
      if {[spare_distance $sample $site] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $sample
    }
  }
  return $left
}

# GROUP SITES
# A lattice of pitch reach over the rows' extent, each point moved to the
# nearest row point inside its own lattice cell, and lattice cells without
# rows dropped. Any row point still out of reach then gets a group of its own.
proc spare_sites {samples reach} {
  set xs {}
  set ys {}
  foreach sample $samples {
    lappend xs [lindex $sample 0]
    lappend ys [lindex $sample 1]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $reach)))}]
  set lines [expr {max(1, int(ceil(double($y1 - $y0) / $reach)))}]
  set cell_width [expr {double($x1 - $x0) / $columns}]
  set cell_height [expr {double($y1 - $y0) / $lines}]

  set best {}
  foreach sample $samples {
    lassign $sample x y
    set column [expr {min($columns - 1, int(($x - $x0) / max($cell_width, 1)))}]
    set line [expr {min($lines - 1, int(($y - $y0) / max($cell_height, 1)))}]
    set centre [list [expr {$x0 + ($column + 0.5) * $cell_width}] [expr {$y0 + ($line + 0.5) * $cell_height}]]
    set distance [spare_distance $sample $centre]
    set key "$column,$line"
    if {![dict exists $best $key] || $distance < [lindex [dict get $best $key] 0]} {
      dict set best $key [list $distance $sample]
    }
  }
  set sites {}
  foreach key [lsort -dictionary [dict keys $best]] {
    lappend sites [lindex [dict get $best $key] 1]
  }

  set left [spare_uncovered $samples $sites $reach]
  while {[llength $left]} {
    lappend sites [lindex $left 0]
    set left [spare_uncovered $left [lrange $sites end end] $reach]
  }
  return $sites
}

# Free stretch of a row nearest a target, as {cost x}, or {} where the cell
# does not fit
proc spare_slot {row taken width target_x target_y} {
  lassign $row y x0 x1 height orientation origin site
  set stretches {}
  set from $x0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if {$high <= $from || $low >= $x1} {
      continue
    }
    if {$low > $from} {
      lappend stretches [list $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < $x1} {
    lappend stretches [list $from $x1]
  }
  set best {}
  set dy [expr {abs($y + $height / 2 - $target_y)}]
  foreach stretch $stretches {
    lassign $stretch low high
    set first [expr {int(ceil(double($low - $origin) / $site))}]
    set last [expr {int(floor(double($high - $width - $origin) / $site))}]
    if {$first > $last} {
      continue
    }
    set wanted [expr {round(double($target_x - $width / 2 - $origin) / $site)}]
    set index [expr {min($last, max($first, $wanted))}]
    set x [expr {$origin + $index * $site}]
    set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x]
    }
  }
  return $best
}

# PLACEMENT OF ONE CELL
# The free site nearest the target, over rows taken by distance from it. The
# cell is set FIRM (FIXED in DEF) and its stretch marked taken.
proc spare_place {inst rows taken_name target} {
  upvar $taken_name taken
  lassign $target target_x target_y
  set width [[$inst getMaster] getWidth]
  set order {}
  foreach row $rows {
    lappend order [list [expr {abs([lindex $row 0] + [lindex $row 3] / 2 - $target_y)}] $row]
  }
  set best {}
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy row
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    set y [lindex $row 0]
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set slot [spare_slot $row $spans $width $target_x $target_y]
    if {$slot ne "" && ($best eq "" || [lindex $slot 0] < [lindex $best 0])} {
      set best [list {*}$slot $row]
    }
  }
  if {$best eq ""} {
    error "spare: no free site for [$inst getName]"
  }
  lassign $best cost x row
  set y [lindex $row 0]
  $inst setOrient [lindex $row 4]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
}

# SPARE GROUPS
# Groups are spread so that every row point lies within reach (um,
# Manhattan) of a group's centre, with a margin for the group's own extent.
# The placed groups are measured again against the full reach, and the stage
# stops if a row point is left out.
proc add_spare_groups {reach margin listing} {
  global spare_kinds
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows [spare_rows]
  set taken [spare_obstacles $rows]
  set samples [spare_samples $rows]
  set sites [spare_sites $samples [ord::microns_to_dbu [expr {$reach - $margin}]]]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

  set out [open $listing w]
  puts $out "# instance cell x y"
  set centres {}
  set spares {}
  set nets {}
  set group 0
  foreach site $sites {
    set members {}
    foreach {kind cell count} $spare_kinds {
      for {set index 0} {$index < $count} {incr index} {
        lappend members [list $kind $index ${cell}_ASAP7_75t_L]
      }
    }
    set ties {}
    set cells {}
    foreach use {flop gates} index {0 1} {
      set tie [odb::dbInst_create $block $tie_master spare_${group}_tielo_$index]
      set net [odb::dbNet_create $block spare_${group}_low_$index]
      [$tie findITerm L] connect $net
      lappend nets $net
      dict set ties $use $net
      lappend cells $tie
    }
    foreach member $members {
      lassign $member kind index master_name
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_${kind}_$index]
      set net [dict get $ties [expr {$kind eq "flop" ? "flop" : "gates"}]]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          [$inst findITerm [$mterm getName]] connect $net
        }
      }
      lappend cells $inst
    }
    lappend spares {*}$cells

    set x_low ""
    foreach inst $cells {
      spare_place $inst $rows taken $site
      set box [$inst getBBox]
      if {$x_low eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
      }
      set x_low [expr {min($x_low, [$box xMin])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_high [expr {max($y_high, [$box yMax])}]
      lassign [$inst getLocation] x y
      puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
                   [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    lappend centres [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
    incr group
  }
  close $out

  # Dont-touch is set after the supplies are joined, since a dont-touch cell
  # or net takes no new connection. Without it, repair puts buffers behind
  # the tie cells.
  global_connect
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }

  # Coverage at the full reach
  set worst 0
  foreach sample $samples {
    set nearest ""
    foreach centre $centres {
      set distance [spare_distance $sample $centre]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  set worst [ord::dbu_to_microns $worst]
  puts [format "spare: %d groups, %d cells, farthest row point %.1f um from a group" \
          $group [llength $spares] $worst]
  if {$worst > $reach} {
    error "spare: a row point lies [format %.1f $worst] um from the nearest group, more than $reach um"
  }
  return $group
}
