include = "signoff/sge_top.limits.toml"
design = "designs/sge_top.json"

# Partition timing views, one per corner, as the flow writes them. An early
# run before all three exist points them elsewhere with -D.
[vars]
tile_slow = "build/sge_tile/sge_tile_ss.lib"
tile_typical = "build/sge_tile/sge_tile_tt.lib"
tile_fast = "build/sge_tile/sge_tile_ff.lib"
merge_slow = "build/sge_merge/sge_merge_ss.lib"
merge_typical = "build/sge_merge/sge_merge_tt.lib"
merge_fast = "build/sge_merge/sge_merge_ff.lib"

[files]
synth = "build/sge_top/synth.v"
def = "build/sge_top/final.def"
gds = "build/sge_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sge_top.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

[[macro]]
name = "sge_tile"
lef = "build/sge_tile/sge_tile.lef"
gds = "build/sge_tile/final.gds"
lib = { slow = "$tile_slow", typical = "$tile_typical", fast = "$tile_fast" }

[[macro]]
name = "sge_merge"
lef = "build/sge_merge/sge_merge.lef"
gds = "build/sge_merge/final.gds"
lib = { slow = "$merge_slow", typical = "$merge_typical", fast = "$merge_fast" }

# The locked budgets bind in func. Shift keeps the same port delays, so the
# same entries are given for it.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in"
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out"
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_mode"
input_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through the APB reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

[[coverage.exclude]]
module = "sge_merge"
text = ["default: begin"]
reason = "the sequence register holds only its five named states after reset, so its default arm is never taken"

[[coverage.exclude]]
module = "sge_reset_sync"
text = ["scan_mode ? rst_in_n"]
reason = "scan_mode is 0 in functional mode, where the testbench runs; the arm serves scan, which the scan-shift test runs on the netlist"
