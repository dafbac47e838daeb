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

# COPIES OF A PARTITION
# The four tiles are one layout, so their registers should be clocked
# together. The tree left tile 0, nearest the root, about 20 ps ahead of the
# other tiles at its pin, and flat timing then put its registers 31.9 ps
# ahead of the top's own, past the 30 ps bound on insertion across levels.
# A copy more than 8 ps ahead of the latest one gets a delay buffer at its
# pin.
foreach block $blocks {
  balance_copies $block {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} 8.0
}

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
