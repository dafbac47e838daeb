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

# Feed points of the chip grid: every M9 strap of the engine, at 25, 75 and
# 125 um up the strap, about one point for each 21.6 x 50 um patch
[power]
# Each partition draws its own sign-off run's power (the included entries)
# through its M6-M7 joints, so the top's drop counts the partitions' current too.
sources.VDD = [
  ["M9", 4.6, 25.0], ["M9", 4.6, 75.0], ["M9", 4.6, 125.0],
  ["M9", 26.2, 25.0], ["M9", 26.2, 75.0], ["M9", 26.2, 125.0],
  ["M9", 47.8, 25.0], ["M9", 47.8, 75.0], ["M9", 47.8, 125.0],
  ["M9", 69.4, 25.0], ["M9", 69.4, 75.0], ["M9", 69.4, 125.0],
  ["M9", 91.0, 25.0], ["M9", 91.0, 75.0], ["M9", 91.0, 125.0],
  ["M9", 112.6, 25.0], ["M9", 112.6, 75.0], ["M9", 112.6, 125.0],
  ["M9", 134.2, 25.0], ["M9", 134.2, 75.0], ["M9", 134.2, 125.0],
  ["M9", 155.8, 25.0], ["M9", 155.8, 75.0], ["M9", 155.8, 125.0],
  ["M9", 177.4, 25.0], ["M9", 177.4, 75.0], ["M9", 177.4, 125.0],
  ["M9", 199.0, 25.0], ["M9", 199.0, 75.0], ["M9", 199.0, 125.0],
  ["M9", 220.6, 25.0], ["M9", 220.6, 75.0], ["M9", 220.6, 125.0],
  ["M9", 242.2, 25.0], ["M9", 242.2, 75.0], ["M9", 242.2, 125.0],
  ["M9", 263.8, 25.0], ["M9", 263.8, 75.0], ["M9", 263.8, 125.0],
  ["M9", 285.4, 25.0], ["M9", 285.4, 75.0], ["M9", 285.4, 125.0],
  ["M9", 307.0, 25.0], ["M9", 307.0, 75.0], ["M9", 307.0, 125.0],
  ["M9", 328.6, 25.0], ["M9", 328.6, 75.0], ["M9", 328.6, 125.0],
  ["M9", 350.2, 25.0], ["M9", 350.2, 75.0], ["M9", 350.2, 125.0],
  ["M9", 371.8, 25.0], ["M9", 371.8, 75.0], ["M9", 371.8, 125.0],
  ["M9", 393.4, 25.0], ["M9", 393.4, 75.0], ["M9", 393.4, 125.0],
  ["M9", 415.0, 25.0], ["M9", 415.0, 75.0], ["M9", 415.0, 125.0],
  ["M9", 436.6, 25.0], ["M9", 436.6, 75.0], ["M9", 436.6, 125.0],
  ["M9", 458.2, 25.0], ["M9", 458.2, 75.0], ["M9", 458.2, 125.0],
  ["M9", 479.8, 25.0], ["M9", 479.8, 75.0], ["M9", 479.8, 125.0],
  ["M9", 501.4, 25.0], ["M9", 501.4, 75.0], ["M9", 501.4, 125.0],
  ["M9", 523.0, 25.0], ["M9", 523.0, 75.0], ["M9", 523.0, 125.0],
  ["M9", 544.6, 25.0], ["M9", 544.6, 75.0], ["M9", 544.6, 125.0],
  ["M9", 566.2, 25.0], ["M9", 566.2, 75.0], ["M9", 566.2, 125.0],
  ["M9", 587.8, 25.0], ["M9", 587.8, 75.0], ["M9", 587.8, 125.0],
  ["M9", 609.4, 25.0], ["M9", 609.4, 75.0], ["M9", 609.4, 125.0],
  ["M9", 631.0, 25.0], ["M9", 631.0, 75.0], ["M9", 631.0, 125.0],
  ["M9", 652.6, 25.0], ["M9", 652.6, 75.0], ["M9", 652.6, 125.0],
  ["M9", 674.2, 25.0], ["M9", 674.2, 75.0], ["M9", 674.2, 125.0],
]
sources.VSS = [
  ["M9", 2.0, 25.0], ["M9", 2.0, 75.0], ["M9", 2.0, 125.0],
  ["M9", 23.6, 25.0], ["M9", 23.6, 75.0], ["M9", 23.6, 125.0],
  ["M9", 45.2, 25.0], ["M9", 45.2, 75.0], ["M9", 45.2, 125.0],
  ["M9", 66.8, 25.0], ["M9", 66.8, 75.0], ["M9", 66.8, 125.0],
  ["M9", 88.4, 25.0], ["M9", 88.4, 75.0], ["M9", 88.4, 125.0],
  ["M9", 110.0, 25.0], ["M9", 110.0, 75.0], ["M9", 110.0, 125.0],
  ["M9", 131.6, 25.0], ["M9", 131.6, 75.0], ["M9", 131.6, 125.0],
  ["M9", 153.2, 25.0], ["M9", 153.2, 75.0], ["M9", 153.2, 125.0],
  ["M9", 174.8, 25.0], ["M9", 174.8, 75.0], ["M9", 174.8, 125.0],
  ["M9", 196.4, 25.0], ["M9", 196.4, 75.0], ["M9", 196.4, 125.0],
  ["M9", 218.0, 25.0], ["M9", 218.0, 75.0], ["M9", 218.0, 125.0],
  ["M9", 239.6, 25.0], ["M9", 239.6, 75.0], ["M9", 239.6, 125.0],
  ["M9", 261.2, 25.0], ["M9", 261.2, 75.0], ["M9", 261.2, 125.0],
  ["M9", 282.8, 25.0], ["M9", 282.8, 75.0], ["M9", 282.8, 125.0],
  ["M9", 304.4, 25.0], ["M9", 304.4, 75.0], ["M9", 304.4, 125.0],
  ["M9", 326.0, 25.0], ["M9", 326.0, 75.0], ["M9", 326.0, 125.0],
  ["M9", 347.6, 25.0], ["M9", 347.6, 75.0], ["M9", 347.6, 125.0],
  ["M9", 369.2, 25.0], ["M9", 369.2, 75.0], ["M9", 369.2, 125.0],
  ["M9", 390.8, 25.0], ["M9", 390.8, 75.0], ["M9", 390.8, 125.0],
  ["M9", 412.4, 25.0], ["M9", 412.4, 75.0], ["M9", 412.4, 125.0],
  ["M9", 434.0, 25.0], ["M9", 434.0, 75.0], ["M9", 434.0, 125.0],
  ["M9", 455.6, 25.0], ["M9", 455.6, 75.0], ["M9", 455.6, 125.0],
  ["M9", 477.2, 25.0], ["M9", 477.2, 75.0], ["M9", 477.2, 125.0],
  ["M9", 498.8, 25.0], ["M9", 498.8, 75.0], ["M9", 498.8, 125.0],
  ["M9", 520.4, 25.0], ["M9", 520.4, 75.0], ["M9", 520.4, 125.0],
  ["M9", 542.0, 25.0], ["M9", 542.0, 75.0], ["M9", 542.0, 125.0],
  ["M9", 563.6, 25.0], ["M9", 563.6, 75.0], ["M9", 563.6, 125.0],
  ["M9", 585.2, 25.0], ["M9", 585.2, 75.0], ["M9", 585.2, 125.0],
  ["M9", 606.8, 25.0], ["M9", 606.8, 75.0], ["M9", 606.8, 125.0],
  ["M9", 628.4, 25.0], ["M9", 628.4, 75.0], ["M9", 628.4, 125.0],
  ["M9", 650.0, 25.0], ["M9", 650.0, 75.0], ["M9", 650.0, 125.0],
  ["M9", 671.6, 25.0], ["M9", 671.6, 75.0], ["M9", 671.6, 125.0],
]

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
scheme = "other"
from = ["rst_n"]
to = ["u_reset.core_rst_n"]
modes = ["func"]
reason = "the reset synchronizer's test bypass: scan_mode selects the pin only in test, and func holds scan_mode at 0, so the pin reaches the core reset register through the two synchronizer stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stages"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously on both synchronizer stages and released on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.stages"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously on both synchronizer stages and released on pclk"

# Each synchronizer's output is its second stage gated by the pin, so that
# the stream ports fall in the same simulation step as rst_n. The pin then
# reaches every register that the synchronized reset clears.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.hold_count"]
modes = ["func"]
reason = "the pin reaches the core reset's hold counter only through the gate on the synchronizer's output: it can lower that reset at any time, as the synchronizer's asynchronous clear already does, and cannot raise it, since the second stage is still low when the pin rises, so the release stays on a clk edge"

[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["func"]
reason = "the pin reaches the APB side's registers only through the gate on the synchronizer's output: it can lower that reset at any time, as the synchronizer's asynchronous clear already does, and cannot raise it, since the second stage is still low when the pin rises, so the release stays on a pclk edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.ctrl_req", "u_regs.u_apb.reset_ack", "u_regs.u_apb.snap_ack", "u_regs.u_core.ctrl_ack", "u_regs.u_core.reset_event", "u_regs.u_core.snap_req"]
modes = ["func"]
reason = "four-phase request and acknowledge levels of the control, reset-event and snapshot handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.ctrl_word"]
to = ["u_regs.u_core.ctrl_enable", "u_regs.u_core.clear_errors", "u_regs.u_core.clear_counters",
      "u_regs.u_core.ctrl_ack", "u_regs.u_core.ctrl_taken", "u_regs.u_core.clear_settle"]
modes = ["func"]
reason = "the control word is held still while the request is up, and the core applies it, and tells a clearing request from another, only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.hold_status", "u_regs.u_core.hold_errors", "u_regs.u_core.hold_counters"]
to = ["u_regs.u_apb.copy_status", "u_regs.u_apb.copy_errors", "u_regs.u_apb.copy_counters"]
modes = ["func"]
reason = "the snapshot is held still while its request is up, and the APB side copies it only on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs reach only the scan-in pins of scan flops, which scan_en holds unused in func"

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

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB slave answers from the setup phase, so PENABLE is not needed; registers are whole words, so address bits 1:0 are ignored; CTRL has three bits"
