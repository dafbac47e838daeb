# SCAN SWAP
# Every plain flop becomes the scan flop of the same drive. The reset
# synchronizers (DFFASRHQN) stay plain, because no scan flop has an
# asynchronous reset.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set plain {}
  foreach inst [$block getInsts] {
    if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
      lappend plain $inst
    }
  }
  set swapped 0
  foreach inst $plain {
    regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# CLOCK DOMAIN
# Follows a flop's clock back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set next [$gate findITerm CLK]
    if {$next eq "NULL"} {
      set next [$gate findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The second stage of a synchronizer: the flop whose D the first stage
# drives, directly or through one inverter or buffer.
proc next_stage {first} {
  set net [[$first findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $first} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      foreach far [[$out getNet] getITerms] {
        if {[[$far getMTerm] getName] eq "D"} {
          return [$far getInst]
        }
      }
    }
  }
  return ""
}

# SCAN STITCH
# chains: a dict from clock port to the scan_in ports of its chains; scan_out
# has the same index. The order goes to listing, one flop a line, for the
# scan-shift test: each link runs from QN to SI, so a bit is inverted at every
# flop it passes. Flops are ordered in bands of rows, snaking west to east
# and back, and each clock's order is cut into equal chains. A synchronizer's
# first stage is always followed by its own second stage, so the chain never
# adds a load on the metastable net.
proc scan_stitch {chains sync_pattern band listing} {
  set block [ord::get_db_block]
  set out [open $listing w]
  puts $out "# scan_in clock position flop"
  set band_dbu [ord::microns_to_dbu $band]
  lassign [scan_domains $block $chains $sync_pattern] domains followers
  set held {}
  dict for {first second} $followers {
    dict set held [$second getName] 1
  }

  set stitched 0
  dict for {clock scan_inputs} $chains {
    if {![dict exists $domains $clock]} {
      error "scan: no scan flop on clock $clock"
    }
    set keyed {}
    foreach inst [dict get $domains $clock] {
      if {[dict exists $held [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set row [expr {$y / $band_dbu}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set inst [lindex $entry 2]
      lappend order $inst
      if {[dict exists $followers [$inst getName]]} {
        lappend order [dict get $followers [$inst getName]]
      }
    }

    set count [llength $scan_inputs]
    set start 0
    for {set k 0} {$k < $count} {incr k} {
      set end [expr {($k + 1) * [llength $order] / $count}]
      while {$end < [llength $order] && $end > 0 &&
             [dict exists $followers [[lindex $order [expr {$end - 1}]] getName]]} {
        incr end
      }
      set members [lrange $order $start [expr {$end - 1}]]
      set start $end
      set scan_in [lindex $scan_inputs $k]
      set scan_out [string map {scan_in scan_out} $scan_in]
      connect_chain $block $scan_in $scan_out $members
      set position 0
      foreach inst $members {
        puts $out "$scan_in $clock [incr position] [string map {\\ {}} [$inst getName]]"
      }
      incr stitched [llength $members]
      puts "scan: chain $scan_in -> $scan_out on $clock, [llength $members] flops"
    }
  }
  close $out
  return $stitched
}

# Scan flops by clock port, and each synchronizer's first stage with its
# second
proc scan_domains {block chains sync_pattern} {
  set domains {}
  set followers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    # Spare flops stay off the chains, their pins tied low
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $chains $clock]} {
      error "scan: [$inst getName] is clocked by '$clock', which has no chain"
    }
    if {[string match $sync_pattern [$inst getName]]} {
      set second [next_stage $inst]
      if {$second ne ""} {
        dict set followers [$inst getName] $second
      }
    }
    dict lappend domains $clock $inst
  }
  return [list $domains $followers]
}

proc connect_chain {block scan_in scan_out members} {
  set head [$block findBTerm $scan_in]
  set tail [$block findBTerm $scan_out]
  set net [$head getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $head connect $net
  }

  # The chain starts behind a buffer by the input pin: the one that
  # placement put there, else a new one.
  set ends [$net getITerms]
  set first [lindex $ends 0]
  if {[llength $ends] == 1 && [[$first getMTerm] getName] eq "A" &&
      [string match BUF* [[[$first getInst] getMaster] getName]]} {
    set in_buffer [$first getInst]
  } else {
    set in_buffer [port_buffer $block $scan_in]
    [$in_buffer findITerm A] connect $net
  }
  set out [$in_buffer findITerm Y]
  if {[$out getNet] eq "NULL"} {
    $out connect [odb::dbNet_create $block "[$in_buffer getName]_out"]
  }
  set net [$out getNet]

  # Whatever held the scan output before stitching (a tie, through buffers,
  # or the input itself) is released, and what is left driving nothing goes.
  # A buffer that placement put on the port stays, and the chain drives it;
  # without one the chain gets a new buffer by the pin.
  set old [$tail getNet]
  set out_buffer ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match BUF* [$master getName]] && [llength [$old getITerms]] == 1} {
        set out_buffer [$iterm getInst]
      }
    }
    if {$out_buffer ne ""} {
      # Kept from an earlier stitch, under dont_touch
      $out_buffer setDoNotTouch 0
      set input [$out_buffer findITerm A]
      set held [$input getNet]
      $input disconnect
      remove_dead_drivers $held
    } else {
      $tail disconnect
      remove_dead_drivers $old
    }
  }
  if {$out_buffer eq ""} {
    set out_buffer [port_buffer $block $scan_out]
    set port_net [odb::dbNet_create $block "[$out_buffer getName]_out"]
    [$out_buffer findITerm Y] connect $port_net
    $tail connect $port_net
  }

  foreach inst $members {
    [$inst findITerm SI] connect $net
    set out [$inst findITerm QN]
    set net [$out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $out connect $net
    }
  }
  [$out_buffer findITerm A] connect $net

  # Timing repair would remove the port buffers, since the functional mode
  # does not time scan paths.
  $in_buffer setDoNotTouch 1
  $out_buffer setDoNotTouch 1
}

# A new buffer for a scan port, placed later with the rest
proc port_buffer {block port} {
  set name "[string map {[ _ ] {}} $port]_buffer"
  return [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
}

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# SCAN STITCH AFTER THE TREE
# The chains of placement are taken apart and stitched again by clock leaf:
# each leaf's flops in a row by nearest neighbour, and the leaves one after
# the other the same way, so that only a link from one leaf to the next sees
# the tree's skew. A synchronizer's second stage is first moved onto its
# first stage's leaf, so that their link needs no hold buffer on the
# metastable net. Chain count, clocks and the synchronizer rule are those of
# scan_stitch, and chains of a clock differ by one flop at most.
proc scan_restitch {chains sync_pattern listing} {
  set block [ord::get_db_block]
  lassign [scan_domains $block $chains $sync_pattern] domains followers

  # Synchronizer stages onto one leaf
  set moved 0
  dict for {first second} $followers {
    set leaf [[[$block findInst $first] findITerm CLK] getNet]
    set pin [$second findITerm CLK]
    if {[$pin getNet] ne $leaf} {
      $pin disconnect
      $pin connect $leaf
      incr moved
    }
  }
  puts "scan: $moved synchronizer second stages moved onto their first stage's leaf"
  set held {}
  dict for {first second} $followers {
    dict set held [$second getName] 1
  }

  # Old links off, and the repair buffers left driving nothing with them
  set old_nets {}
  dict for {clock members} $domains {
    foreach inst $members {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL"} {
        lappend old_nets [$pin getNet]
        $pin disconnect
      }
    }
  }
  foreach net [lsort -unique $old_nets] {
    remove_dead_drivers $net
  }

  set out [open $listing w]
  puts $out "# scan_in clock position flop"
  dict for {clock scan_inputs} $chains {
    if {![dict exists $domains $clock]} {
      error "scan: no scan flop on clock $clock"
    }
    set leaves {}
    foreach inst [dict get $domains $clock] {
      if {![dict exists $held [$inst getName]]} {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      }
    }
    set order [with_followers [leaf_order $leaves] $followers]
    foreach scan_in $scan_inputs members [balanced_cuts $order [llength $scan_inputs] $followers] {
      set scan_out [string map {scan_in scan_out} $scan_in]
      connect_chain $block $scan_in $scan_out $members
      set position 0
      foreach inst $members {
        puts $out "$scan_in $clock [incr position] [string map {\\ {}} [$inst getName]]"
      }
      puts "scan: chain $scan_in -> $scan_out on $clock, [llength $members] flops after the tree"
    }
    puts "scan: [dict size $leaves] leaves on $clock"
  }
  close $out
}

# Leaves by nearest neighbour from the south-west corner, and each leaf's
# flops by nearest neighbour from where the last leaf ended
proc leaf_order {leaves} {
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set centres $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set order {}
  set here {0 0}
  while {[dict size $centres]} {
    set leaf [nearest $centres $here]
    dict unset centres $leaf
    set flops {}
    foreach inst [dict get $leaves $leaf] {
      dict set flops $inst [$inst getLocation]
    }
    while {[dict size $flops]} {
      set inst [nearest $flops $here]
      set here [dict get $flops $inst]
      dict unset flops $inst
      lappend order $inst
    }
  }
  return $order
}

proc nearest {points here} {
  lassign $here x y
  set best ""
  set best_distance 0
  dict for {key point} $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

proc with_followers {order followers} {
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend result [dict get $followers [$inst getName]]
    }
  }
  return $result
}

# Equal cuts. A cut that would part a synchronizer's stages instead swaps
# the pair with the flop ahead of it, so that every chain keeps its length.
proc balanced_cuts {order count followers} {
  set seconds [dict values $followers]
  set total [llength $order]
  set parts {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($k + 1) * $total / $count}]
    if {$end < $total && [dict exists $followers [[lindex $order [expr {$end - 1}]] getName]]} {
      set before [expr {$end - 2}]
      if {[lindex $order $before] in $seconds} {
        error "scan: a cut falls between two synchronizers"
      }
      set order [lreplace $order $before $end \
                   [lindex $order [expr {$end - 1}]] [lindex $order $end] [lindex $order $before]]
    }
    lappend parts [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  return $parts
}
