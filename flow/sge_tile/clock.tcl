# PARTIAL-TILE MACROS OFF
# Left on the net, the four macros would get a tree of their own, clocked
# well ahead of the flops that feed and read them.
set detached [detach_macro_clocks $macro_masters]

# REGISTER TREE
# About 4,300 flops, most behind the array's and the accumulators' clock
# gates. Buffers from the low-threshold set on M5 wires, with the strongest at
# the root, which sits by the clock pin on the south edge. The skew bound
# keeps the tree builder from spending skew on timing.
set clock_skew 30
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew $clock_skew
set_propagated_clock [all_clocks]

# PARTIAL-TILE MACROS ON
# Each macro hangs on the ungated register tree through a buffer beside its
# pin, fed from the net that brings the pin nearest the registers' mean
# arrival. The read, add and write-back path then sees the macro in step
# with its flops.
attach_macro_clocks $detached
settle_tree
