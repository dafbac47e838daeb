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

  // The top's registers stay in reset for HOLD_EDGES edges after the
  // synchronizer releases, so that even a reset with no clk edge inside it
  // holds them until every tile has been reset through the spine (tile 3
  // five edges after the top) and none of a tile's beats from before the
  // reset reaches them.
  localparam int HOLD_EDGES = 5;
  localparam int HOLD_BITS = $clog2(HOLD_EDGES + 1);

  logic [HOLD_BITS-1:0] hold_count;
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
    if (!core_async_n) begin
      hold_count <= '0;
    end else if (hold_count != HOLD_BITS'(HOLD_EDGES)) begin
      hold_count <= hold_count + 1'b1;
    end
    core_rst_n <= core_async_n && hold_count == HOLD_BITS'(HOLD_EDGES);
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
  // The count starts HOLD_EDGES + 3 edges after rst_n is first seen high, so the
  // guard ends RESET_GUARD_CYCLES edges after that first edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      guard_count <= '0;
      guard_done <= 1'b0;
    end else if (!guard_done) begin
      guard_count <= guard_count + 1'b1;
      guard_done <= guard_count == GUARD_BITS'(RESET_GUARD_CYCLES - 4 - HOLD_EDGES);
    end
  end

endmodule
