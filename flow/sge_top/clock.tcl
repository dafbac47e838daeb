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

# PORT REGISTERS, EARLY ONES
# Port registers that the tree still clocks more than 10 ps ahead of the mean
# get a buffer of their own on their net, measured and repeated. A buffer adds
# 15 to 20 ps even at its largest size, so a tighter bound would only push
# them as far late.
set port_window 10.0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set mean [mean_register_arrival]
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
  set mean [mean_register_arrival]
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
