# VALUE MACROS OFF
# Left on the net, the six value macros would get a tree of their own,
# clocked well ahead of the dispatch registers that read them.
set detached [detach_macro_clocks $macro_masters]

# PORT REGISTERS
# The stream budgets count from the mean clock arrival at the registers, so a
# port register clocked off that mean takes the difference out of its 395 ps.
# Release 1.2's tree left them up to 33.5 ps late. Sign-off's own extraction
# put this tree's input registers (those that the stream inputs feed) 6.5 to
# 15.6 ps late and its output registers 6.5 ps early to 13.3 ps late. The
# input registers' clock pins are asked for a latency of -5 ps and the output
# registers' for 0 ps, which the tree builder builds as skew; that brought
# every port register within 8 ps of the mean at sign-off. Left without a
# latency, the output registers are not held to the tree's aim, and the top
# then missed setup and hold by far. Asked for -10 ps, the input registers
# came out 8 to 21 ps early, so the figure is set by sign-off's measurement,
# not by the tree's own estimate. Release 1.5's tree does not answer the
# figure in proportion. On sign-off's extraction its input registers stood
# 12.6 to 17.1 ps early at -5 ps, up to 23.9 ps late at +10 ps and up to
# 23.6 ps late at 0 ps, and within 5.0 ps early to 1.4 ps late at +2 ps, with
# the output registers within 7.9 ps early.
set port_pins [stream_port_registers]
set output_pins [stream_port_registers out]
puts "clock: [llength $port_pins] port registers, [llength $output_pins] of them at outputs"
set_clock_latency 2 [get_pins [stream_port_registers in]]
set_clock_latency 0 [get_pins $output_pins]

# TRUNK AND PARTITION PINS
# The clock enters on the west edge by the spine. Every partition's clock pin
# sits on its south edge over the spine, and the spine holds the top's only
# rows under the tiles, so the tree's trunk to them runs along it. Each
# partition's timing view carries its insertion delay (max_clock_tree_path),
# and the tree builder balances the pins against it. Buffers come from the
# low-threshold set on M5 wires, with the strongest at the root.
set clock_skew 30
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew $clock_skew -latency_as_skew
set_propagated_clock [all_clocks]

# TILE COPIES
# The four tiles are one layout, so their registers should be clocked
# together. The tree builder leaves the tile nearest the root about 20 ps
# ahead of the others at its pin, and flat timing then put its registers
# 31.9 ps ahead of the top's own, past the 30 ps bound across levels. A copy
# more than 8 ps ahead of the latest gets the delay buffer whose change at
# the pin, worked out from the slow corner's tables and the net's driver and
# wire (balance_copies), comes nearest to its gap. Against trial insertions
# of four of the cells on the other three tiles' pins, the working was within
# 1.1 ps of the change found.
balance_copies sge_tile {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} 8.0 1.05

# VALUE MACROS ON
attach_macro_clocks $detached
settle_tree

# PORT REGISTERS ON THEIR AIM
# The tree builder stacks whole delay stages of some 20 ps at one place to
# meet its aim, so a group of port registers can end a stage off it: on
# release 1.6's tree the input registers stood 7.6 to 18.4 ps late on this
# estimate and 7.8 to 17.5 ps at sign-off. The output registers aim at the
# mean and the input registers at 5 ps after it, which their setup needs:
# the stream inputs' paths carry the boundary stage's pads, and with the
# input registers on the mean the pads left s_axis_tdata[53] at +15.8 ps of
# setup, against +28 ps with them 5 ps late. Each leaf buffer whose port
# registers stand more than 3 ps off their aim, the farthest first, tries
# in turn: the three feeds of the ungated tree within 50 um that should
# bring them nearest the aim (its own subtree and the macros' nets aside, a
# far feed counting 0.05 ps a micron against its wire), the next buffer
# size up and down, and then every size for its feed's driver, fed as it is
# or from one of the two feeds nearest the aim, which moves the leaf's
# whole group. A change stays only if the estimate, timed again, lowers the
# port registers' summed excess over 3 ps by 0.5 ps or more: the leaves of
# one feed load it, so a change judged on its own leaf moved the others
# back and forth. Nor may it take any port register past 5 ps of its aim,
# or past the farthest one, whichever is more: a driver slowed for one leaf
# took another of its leaves 8 ps further off. Up to four passes.
set port_bound 3.0
set port_farthest 5.0
set port_input_aim 5.0
set port_aims [dict create]
foreach pin [stream_port_registers in] {
  dict set port_aims $pin $port_input_aim
}
foreach pin $output_pins {
  dict set port_aims $pin 0.0
}
set leaf_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Sum over the port registers of their distance from their aim past the
# bound, and the farthest distance, timed afresh
proc port_excess {pins bound} {
  estimate_parasitics -placement
  set mean [clock_register_mean]
  set excess 0.0
  set farthest 0.0
  foreach pin $pins {
    set distance [expr {abs([late_arrival $pin] - $mean - [dict get $::port_aims $pin])}]
    set excess [expr {$excess + max(0.0, $distance - $bound)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  return [list $excess $farthest]
}

# The offset from their aim of a leaf's port registers that stands farthest
# from it
proc port_deviation {pins mean} {
  set far 0.0
  foreach pin $pins {
    set deviation [expr {[late_arrival $pin] - $mean - [dict get $::port_aims $pin]}]
    if {abs($deviation) > abs($far)} {
      set far $deviation
    }
  }
  return $far
}

# Feeds of the ungated tree within 50 um of a buffer that should bring the
# registers STAGE ps after the feed's driver nearest TARGET, best first
proc feed_options {buffer stage target count} {
  set output [[$buffer findITerm Y] getNet]
  set feed [[$buffer findITerm A] getNet]
  set below [lmap net [ungated_tree_nets $output] {$net getName}]
  lassign [$buffer getLocation] x y
  set options {}
  foreach candidate [ungated_tree_nets [[ord::get_db_block] findNet clk]] {
    if {$candidate eq $feed || [$candidate getName] in $below || [string match *_clock [$candidate getName]]
        || [net_distance $candidate $x $y] > 50.0} {
      continue
    }
    set miss [expr {abs([feed_arrival $candidate] + $stage - $target) + 0.05 * [net_distance $candidate $x $y]}]
    lappend options [list $candidate $miss]
  }
  return [lmap option [lrange [lsort -real -index 1 $options] 0 [expr {$count - 1}]] {lindex $option 0}]
}

proc step_size {inst sizes step} {
  set size [lsearch $sizes [[$inst getMaster] getName]]
  set next [expr {$size + $step}]
  if {$size < 0 || $next < 0 || $next >= [llength $sizes]} {
    return ""
  }
  return [lindex $sizes $next]
}

# A try is {INST NET MASTER}: the buffer's feed and cell, either left as it
# is when empty. Applying it returns its undo.
proc apply_try {try} {
  lassign $try inst net master
  set input [$inst findITerm A]
  set undo [list $inst [$input getNet] [[$inst getMaster] getName]]
  if {$net ne ""} {
    $input disconnect
    $input connect $net
  }
  if {$master ne "" && $master ne [[$inst getMaster] getName]} {
    replace_cell [$inst getName] $master
  }
  return $undo
}

lassign [port_excess $port_pins $port_bound] excess farthest
puts [format "clock: port registers %.1f ps past %.1f ps of their aim, summed, the farthest %.1f ps off" \
        $excess $port_bound $farthest]
for {set pass 1} {$pass <= 4} {incr pass} {
  set mean [clock_register_mean]
  set leaves [dict create]
  foreach pin $port_pins {
    dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  set off_leaves {}
  dict for {net pins} $leaves {
    set deviation [port_deviation $pins $mean]
    if {abs($deviation) > $port_bound} {
      lappend off_leaves [list $net [expr {abs($deviation)}]]
    }
  }
  set kept 0
  foreach entry [lsort -real -decreasing -index 1 $off_leaves] {
    lassign $entry net
    set pins [dict get $leaves $net]
    set leaf [[[ord::get_db_block] findNet $net] getFirstOutput]
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$leaf getInst]
    set mean [clock_register_mean]
    set deviation [port_deviation $pins $mean]
    if {abs($deviation) <= $port_bound} {
      continue
    }
    set aim [dict get $port_aims [lindex $pins 0]]
    set target [expr {$mean + $aim}]
    set feed [[$buffer findITerm A] getNet]
    set tries {}
    foreach candidate [feed_options $buffer [expr {$deviation + $target - [feed_arrival $feed]}] $target 3] {
      lappend tries [list $buffer $candidate ""]
    }
    foreach step {1 -1} {
      set size [step_size $buffer $leaf_sizes $step]
      if {$size ne ""} {
        lappend tries [list $buffer "" $size]
      }
    }
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [$driver getInst]
      set upper [[$driver findITerm A] getNet]
      set feeds [concat [list $upper] [feed_options $driver [expr {$deviation + $target - [feed_arrival $upper]}] $target 2]]
      foreach candidate $feeds {
        foreach size $leaf_sizes {
          if {$candidate ne $upper || $size ne [[$driver getMaster] getName]} {
            lappend tries [list $driver $candidate $size]
          }
        }
      }
    }
    foreach try $tries {
      set undo [apply_try $try]
      lassign [port_excess $port_pins $port_bound] after after_farthest
      if {$after < $excess - 0.5 && $after_farthest <= max($farthest, $port_farthest)} {
        lassign $try inst candidate size
        puts [format "clock: %s off by %+.1f ps, %s fed from %s as %s, excess %.1f to %.1f ps" $net $deviation \
                [$inst getName] [[[$inst findITerm A] getNet] getName] [[$inst getMaster] getName] $excess $after]
        set excess $after
        set farthest $after_farthest
        incr kept
        break
      }
      apply_try $undo
    }
  }
  puts "clock: pass $pass, $kept of [llength $off_leaves] port leaves off their aim changed"
  if {!$kept} {
    break
  }
}
settle_tree

# PORT REGISTERS, EARLY ONES
# Port registers that the tree still clocks more than 10 ps ahead of the mean
# get a buffer of their own on their net, measured and repeated. A buffer adds
# 15 to 20 ps even at its largest size, so a tighter bound would only push
# them as far late.
set port_window 10.0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set mean [clock_register_mean]
  set early [dict create]
  foreach pin $port_pins {
    if {[late_arrival $pin] - $mean < -$port_window} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
  }
  puts [format "clock: round %d, mean %.1f ps, %d leaf nets with early port registers" $round $mean [dict size $early]]
  if {![dict size $early]} {
    break
  }
  set count 0
  dict for {net pins} $early {
    set cell [expr {[llength $pins] <= 8 ? "BUFx2_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
    set name port_clock_delay_${round}_[incr count]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name $name -net_name $name
  }
  settle_tree
}
# A buffer that took its group more than 8 ps past the mean goes one size up,
# which drives the same pins sooner.
set late_window 8.0
set buffer_sizes {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set mean [clock_register_mean]
  set resized 0
  foreach inst [get_cells port_clock_delay_*] {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/Y]] -filter "direction == input"]
    set worst [tcl::mathfunc::max {*}[lmap pin $loads {expr {[late_arrival [get_full_name $pin]] - $mean}}]]
    set size [lsearch $buffer_sizes [get_property $inst ref_name]]
    if {$worst > $late_window && $size >= 0 && $size < [llength $buffer_sizes] - 1} {
      replace_cell [get_full_name $inst] [lindex $buffer_sizes [expr {$size + 1}]]
      incr resized
    }
  }
  puts "clock: round $round, $resized port delay buffers one size up"
  if {!$resized} {
    break
  }
  settle_tree
}

estimate_parasitics -placement
port_register_offsets $port_pins

# PARTITION CLOCKS
# Arrival at each partition's pin
foreach block $blocks {
  foreach inst [instances_of $block] {
    puts [format "clock: %s pin at %.1f ps" [$inst getName] [late_arrival "[$inst getName]/clk"]]
  }
}
