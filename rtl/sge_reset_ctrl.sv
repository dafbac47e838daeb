// Reset synchronizers, the core reset copy, the partition reset pipeline and the stream guard.
module sge_reset_ctrl
  import sge_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       scan_mode,
  output logic       core_async_n,    // asserts with the pin, releases on clk
  output logic       core_rst_n,      // synchronous reset of the top's registers
  output logic       merge_rst_n,
  output logic [3:0] tile_rst_n,
  output logic       guard_done,      // stream ports and credits may run
  output logic       apb_rst_n
);

  localparam int GUARD_BITS = $clog2(RESET_GUARD_CYCLES + 1);

  logic [4:0] spine;
  logic [GUARD_BITS-1:0] guard_count;

  // SYNCHRONIZERS
  sge_reset_sync u_core_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_async_n)
  );

  sge_reset_sync u_apb_sync (
    .clk(pclk),
    .rst_in_n(presetn),
    .scan_mode(scan_mode),
    .rst_out_n(apb_rst_n)
  );

  // CORE COPY
  always_ff @(posedge clk) begin
    core_rst_n <= core_async_n;
  end

  // SPINE PIPELINE
  // One stage by the merge partition, then one more for each tile to the east.
  always_ff @(posedge clk) begin
    spine[0] <= core_rst_n;
    spine[1] <= spine[0];
    spine[2] <= spine[1];
    spine[3] <= spine[2];
    spine[4] <= spine[3];
  end

  assign merge_rst_n = spine[0];
  assign tile_rst_n = spine[4:1];

  // STREAM GUARD
  // The count starts three edges after rst_n is first seen high, so the guard ends
  // RESET_GUARD_CYCLES edges after that first edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      guard_count <= '0;
      guard_done <= 1'b0;
    end else if (!guard_done) begin
      guard_count <= guard_count + 1'b1;
      guard_done <= guard_count == GUARD_BITS'(RESET_GUARD_CYCLES - 4);
    end
  end

endmodule
