# VALUE MACROS OFF
# Left on the net, the six value macros would get a tree of their own,
# clocked well ahead of the dispatch registers that read them.
set detached [detach_macro_clocks $macro_masters]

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
  -max_skew $clock_skew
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

# PORT REGISTERS
# The stream budgets count from the mean clock arrival at the registers, so
# a port register clocked early takes the difference straight out of its
# 395 ps. Release 1.2's tree left them up to 33.5 ps off. Each leaf net's port
# registers that arrive more than 6 ps ahead of the mean get a buffer of
# their own on that net, and the step repeats, measured each time, until
# none does.
set stream_ports [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set port_registers {}
foreach pin [concat [get_fanout -from $stream_ports -endpoints_only -flat] [get_fanin -to $stream_ports -startpoints_only -flat]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [string match SDFH* [get_property $cell ref_name]]} {
    dict set port_registers [get_full_name $cell]/CLK 1
  }
}
set port_registers [dict keys $port_registers]
puts "clock: [llength $port_registers] port registers"
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set mean [mean_register_arrival]
  set early [dict create]
  foreach pin $port_registers {
    if {$mean - [late_arrival $pin] > 6.0} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
  }
  puts [format "clock: round %d, mean %.1f ps, %d leaf nets with early port registers" $round $mean [dict size $early]]
  if {![dict size $early]} {
    break
  }
  set count 0
  dict for {net pins} $early {
    set name port_clock_delay_${round}_[incr count]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $pins] -buffer_name $name -net_name $name
  }
  settle_tree
}
set offsets [lmap pin $port_registers {expr {[late_arrival $pin] - $mean}}]
puts [format "clock: port registers from %.1f to %.1f ps of the mean" \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# PARTITION CLOCKS
# Arrival at each partition's pin
foreach block $blocks {
  foreach inst [instances_of $block] {
    puts [format "clock: %s pin at %.1f ps" [$inst getName] [late_arrival "[$inst getName]/clk"]]
  }
}
