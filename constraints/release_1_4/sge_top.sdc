# MODE
if {![info exists ::env(SDC_MODE)] || $::env(SDC_MODE) ni {func shift}} {
    error "SDC_MODE must be func or shift"
}
set mode $::env(SDC_MODE)

# CLOCKS
set core_period [expr {$mode eq "func" ? 800 : 10000}]
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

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
# The value macros have only a typical view, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT DRIVERS AND LOADS
# Timing views are written with SDC_NO_CLOCK_DRIVER set, because a driver on
# a clock port would be counted into every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::env(SDC_NO_CLOCK_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the port registers, so the
# clock tree's insertion is not charged to them.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Stream ports, 360 ps each way to the adjacent router
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 360 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 360 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# APB, 4.5 ns of the 10 ns cycle outside
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Test controls and scan chains. Chain 15 holds the pclk flops, the others
# the clk flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {round(0.20 * $core_period)}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max [expr {round(0.50 * $core_period)}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {round(0.50 * $core_period)}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max [expr {round(0.50 * $apb_period)}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max [expr {round(0.50 * $apb_period)}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]
# Scan enable is held low in func, so the chain ports carry nothing there.
# The chains run through the spine from the far tiles, and func would time
# those 600 um routes against the core clock: shift mode times their setup at
# 10 ns. Hold stays checked in func, so the flow repairs it for shift too.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# ASYNCHRONOUS RESETS
# rst_n is asserted asynchronously: it clears the core reset synchronizer and,
# through it, closes the stream ports at once. Its paths are bounded to one
# core cycle so that assertion reaches both within a cycle, and carry no hold
# check because release is synchronized.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn clears only the APB reset synchronizer, bounded to one APB cycle for
# the same reason.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Control, its acknowledge and the core reset
# event cross as four-phase levels through two-flop synchronizers, and status
# and counters as a snapshot held still until the synchronized request has been
# acknowledged. The data path of each crossing is
# bounded to one core cycle, so that a held word settles before the request
# that qualifies it has passed its synchronizer. Hold is not checked across,
# because nothing is captured on the edge that launched it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
