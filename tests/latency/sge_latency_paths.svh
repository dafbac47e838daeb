// PROBE PATHS
// A netlist run overrides these with +define+ where its names differ.

`ifndef SGE_LATENCY_PATHS
`define SGE_LATENCY_PATHS

`ifndef SGE_TILE_0
`define SGE_TILE_0 dut.u_tile_0
`define SGE_TILE_1 dut.u_tile_1
`define SGE_TILE_2 dut.u_tile_2
`define SGE_TILE_3 dut.u_tile_3
`endif

// value macros of the top
`ifndef SGE_A_VALUES_0
`define SGE_A_VALUES_0 dut.u_a_values_0
`define SGE_A_VALUES_1 dut.u_a_values_1
`define SGE_B_VALUES_0 dut.u_b_values_0
`define SGE_B_VALUES_1 dut.u_b_values_1
`define SGE_B_VALUES_2 dut.u_b_values_2
`define SGE_B_VALUES_3 dut.u_b_values_3
`endif

// partial-tile macros inside a tile
`ifndef SGE_PSUM_0
`define SGE_PSUM_0 u_psum_0
`define SGE_PSUM_1 u_psum_1
`define SGE_PSUM_2 u_psum_2
`define SGE_PSUM_3 u_psum_3
`endif

// the top's drain register
`ifndef SGE_DRAIN_REGISTER
`define SGE_DRAIN_REGISTER dut.u_drain
`define SGE_DRAIN_REGISTER_VALID beat_valid
`define SGE_DRAIN_REGISTER_DATA beat_data
`endif

`endif
