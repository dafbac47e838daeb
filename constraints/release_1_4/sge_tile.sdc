# MODE
if {![info exists ::env(SDC_MODE)] || $::env(SDC_MODE) ni {func shift}} {
    error "SDC_MODE must be func or shift"
}
set mode $::env(SDC_MODE)

# CLOCK
set period [expr {$mode eq "func" ? 800 : 10000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Scan enable and test mode are static in each mode: both low in func, both
# high in shift.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has only a typical view, so it takes 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT DRIVERS AND LOADS
# Timing views are written with SDC_NO_CLOCK_DRIVER set, because a driver on
# the clock port would be counted into every arc of the view.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
if {![info exists ::env(SDC_NO_CLOCK_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the tile's registers. A bus
# segment runs from one station to the next, one tile pitch (120.96 um):
# half a pitch on each side of the boundary and a channel of at most 12 um
# between them. Each side gets 45% of the cycle (360 ps in func), and 10%
# (80 ps) stays for the channel and for the offset between the two
# partitions' clock arrivals, so a port sees 55% of the cycle outside.
# Reset and tile_id come from top registers or ties beside the south pins,
# so 20% lies outside and 80% is left for the reset tree. Scan ports are
# split evenly.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set segment [expr {round(0.55 * $period)}]
set local [expr {round(0.20 * $period)}]
set scan [expr {round(0.50 * $period)}]

# Dispatch bus, west to east
set_input_delay {*}$outside -max $segment [get_ports disp_in_*]
set_input_delay {*}$outside -min 0 [get_ports disp_in_*]
set_output_delay {*}$outside -max $segment [get_ports disp_out_*]
set_output_delay {*}$outside -min 0 [get_ports disp_out_*]

# Drain and return buses, east to west
set_input_delay {*}$outside -max $segment [get_ports {drain_in_* ret_in*}]
set_input_delay {*}$outside -min 0 [get_ports {drain_in_* ret_in*}]
set_output_delay {*}$outside -max $segment [get_ports {drain_out_* ret_out*}]
set_output_delay {*}$outside -min 0 [get_ports {drain_out_* ret_out*}]

# Reset, tile number and test controls
set_input_delay {*}$outside -max $local [get_ports {rst_n tile_id* scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_id* scan_en scan_mode}]

# Scan chains
set_input_delay {*}$outside -max $scan [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
