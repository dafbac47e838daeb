include = "signoff/sge_merge.limits.toml"
design = "designs/sge_merge.json"

[files]
synth = "build/sge_merge/synth.v"
def = "build/sge_merge/final.def"
gds = "build/sge_merge/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_merge.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sge_merge.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

# Partition budgets as shares of the cycle, so that they hold in both modes:
# 55% outside for ports between registers, 20% for the reset, 50% for scan
# (the derivation stands in the partition's constraints).
[[timing.port]]
name = "wr_*"
input_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "win_*"
input_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "a_rows"
input_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pair_*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "busy"
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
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
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every level takes the same scan controls from the spine; only the top's reset synchronizers use scan_mode, and the partition has none"

# The design plan's floor at every level: setup at SS and hold at FF, in
# both modes, at least +20 ps and +15 ps (worst over corners and modes).
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.015
