include = ["signoff/sge_top.limits.toml", "signoff/sge_top.common.toml", "$partition_power"]
design = "designs/sge_top.json"

[files]
synth = "build/sge_top/synth.v"
def = "build/sge_top/final.def"
gds = "build/sge_top/final.gds"

# Partition timing views, one per corner, as the flow writes them. An early
# run before all three exist points them elsewhere with -D.
[vars]
tile_slow = "build/sge_tile/sge_tile_ss.lib"
tile_typical = "build/sge_tile/sge_tile_tt.lib"
tile_fast = "build/sge_tile/sge_tile_ff.lib"
merge_slow = "build/sge_merge/sge_merge_ss.lib"
merge_typical = "build/sge_merge/sge_merge_tt.lib"
merge_fast = "build/sge_merge/sge_merge_ff.lib"

# The partitions' macro_mw entries, written by make partition-power
partition_power = "build/sge_top/partition_power.toml"

# The design plan's floor at every level: setup at SS and hold at FF, in
# both modes, at least +20 ps and +15 ps (worst over corners and modes).
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.015
