include = "signoff/sge_tile.limits.toml"
design = "$tile_design"

# make tile-instances points this at copies whose bench names another tile
[vars]
tile_design = "designs/sge_tile.json"

[files]
synth = "build/sge_tile/synth.v"
def = "build/sge_tile/final.def"
gds = "build/sge_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_tile.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sge_tile.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

# Partition budgets as shares of the cycle, so that they hold in both modes:
# 55% outside for bus segments, 20% for reset and tile number, 50% for scan
# (the derivation stands in the tile's constraints).
[[timing.port]]
name = "disp_*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "drain_*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ret_*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tile_id"
input_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# The bench runs at the top, so the other levels' memories need their models here
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every level takes the same scan controls from the spine; only the top's reset synchronizers use scan_mode, and the partition has none"

# The tile alone, once for each tile number. A watch bound to the macro model
# checks the cycle of every drain read, which no port of the tile shows.
[[extra_bench]]
top = "sge_tile_tb"
files = ["tests/tile/sge_tile_tb.sv", "tests/fifo/sge_pair_fifo_check.sv"]
plusargs = ["+tile=0 +seed=1", "+tile=1 +seed=2", "+tile=2 +seed=3", "+tile=3 +seed=4"]

# The design plan's floor at every level: setup at SS and hold at FF, in
# both modes, at least +20 ps and +15 ps (worst over corners and modes).
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.015
