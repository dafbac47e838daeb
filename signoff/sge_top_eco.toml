include = ["signoff/sge_top.limits.toml", "signoff/sge_top.common.toml"]
design = "designs/sge_top_eco.json"

# Release 1.1: the APB snapshot change made on release 1.0's final top. The
# reference for equivalence is the patched RTL's synthesis.
[files]
synth = "build/eco/synth/synth.v"
def = "build/sge_top_eco/final.def"
gds = "build/sge_top_eco/final.gds"

[frozen]
start = "build/sge_top_eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.u_apb.copy_valid$_DFFE_PP_"]
reason = "the copy flag is a new pclk flop: its clock pin is the one new sink of the tree, on the leaf net of the nearest pclk flop, and no buffer of the tree is added, moved or resized"

# The patched synthesis grows the APB slave from 1,101 to 1,117 cells. The
# change is mapped by hand onto the existing logic, which costs a few more
# gates than a fresh mapping, so twice that growth is allowed.
[[goal]]
figure = "cells_added"
min = 1
max = 32

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
