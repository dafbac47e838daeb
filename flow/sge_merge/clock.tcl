# POINTER AND INDEX MACROS OFF
# Left on the net, the four macros would get a tree of their own, clocked
# well ahead of the match pipeline's flops.
set detached [detach_macro_clocks $macro_masters]

# REGISTER TREE
# About 1,250 flops. Buffers from the low-threshold set on M5 wires, with the
# strongest at the root by the clock pin on the south edge. The same skew
# bound as the tile's, so that the top sees both partitions alike.
set clock_skew 30
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew $clock_skew
set_propagated_clock [all_clocks]

# POINTER AND INDEX MACROS ON
# Each macro hangs on the ungated register tree through a buffer beside its
# pin, fed from the net that brings the pin nearest the registers' mean
# arrival.
attach_macro_clocks $detached
settle_tree
