# MACRO CLOCKS OFF
set detached [detach_macro_clocks $macro_masters]

# TREE
# Buffers from the low-threshold set on M5 wires, the strongest at the root.
# The skew bound keeps the tree builder from spending skew on timing. At the
# top the trunk runs along the spine to every partition's clock pin; the
# partitions' insertion delay comes with their timing views, and the tree
# builder balances the pins against it.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew $clock_skew
set_propagated_clock [all_clocks]

# MACRO CLOCKS ON
attach_macro_clocks $detached
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# PARTITION CLOCKS
# Latency at each partition's registers, as its timing view gives it
foreach block $blocks {
  foreach inst [instances_of $block] {
    puts [format "clock: %s pin at %.1f ps" [$inst getName] [late_arrival "[$inst getName]/clk"]]
  }
}
