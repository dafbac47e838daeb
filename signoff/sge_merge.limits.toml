kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM allowance at 1.25 GHz: the 1.125 GHz figures scaled with the clock
[power]
macro_mw.fakeram7_256x32 = 1.12

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: 70.848 x 57.24 um, from 53% utilization
[[goal]]
figure = "die_area_um2"
max = 4056
