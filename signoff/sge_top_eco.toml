include = ["signoff/sge_top.limits.toml", "signoff/sge_top.common.toml", "$partition_power"]
design = "designs/sge_top_eco.json"

# Release 1.3: the APB decode change made in metal on release 1.2's final
# top with its spare cells. The reference for equivalence is the patched
# RTL's synthesis.
[files]
synth = "build/eco/synth/synth.v"
def = "build/sge_top_eco/final.def"
gds = "build/sge_top_eco/final.gds"

[vars]
tile_slow = "build/sge_tile/sge_tile_ss.lib"
tile_typical = "build/sge_tile/sge_tile_tt.lib"
tile_fast = "build/sge_tile/sge_tile_ff.lib"
merge_slow = "build/sge_merge/sge_merge_ss.lib"
merge_typical = "build/sge_merge/sge_merge_tt.lib"
merge_fast = "build/sge_merge/sge_merge_ff.lib"
partition_power = "build/sge_top/partition_power.toml"

[frozen]
start = "build/sge_top_eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change: the spare cells of release 1.2 are rewired where they stand, and every cell, fill cell and clock tree buffer keeps its master and place"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
