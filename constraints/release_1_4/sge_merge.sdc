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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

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
# Budgets count from the mean clock arrival at the partition's registers. The
# merge lies below the value macros, beside the top's ingress and dispatch
# logic, and every data port runs between registers or macros on both sides.
# As for the tile buses, each side gets 45% of the cycle and 10% stays for the
# boundary and for the offset between the two clock arrivals, so a port sees
# 55% of the cycle outside. The reset comes from the last stage of the top's
# reset pipeline beside the south pins, so 20% lies outside and 80% is left
# for the reset tree. Scan ports are split evenly.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set segment [expr {round(0.55 * $period)}]
set local [expr {round(0.20 * $period)}]
set scan [expr {round(0.50 * $period)}]

# Macro writes and window start from the top
set_input_delay {*}$outside -max $segment [get_ports {wr_* win_* a_rows*}]
set_input_delay {*}$outside -min 0 [get_ports {wr_* win_* a_rows*}]

# Pair port to the dispatcher
set_input_delay {*}$outside -max $segment [get_ports pair_ready]
set_input_delay {*}$outside -min 0 [get_ports pair_ready]
set pair_outputs [get_ports {pair_valid pair_end pair_refused pair_a_addr* pair_b_addr* pair_row* pair_col* busy}]
set_output_delay {*}$outside -max $segment $pair_outputs
set_output_delay {*}$outside -min 0 $pair_outputs

# Reset and test controls
set_input_delay {*}$outside -max $local [get_ports {rst_n scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_mode}]

# Scan chains
set_input_delay {*}$outside -max $scan [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
