// Compute tile: bus stations, pair queue, systolic array and partial block store.
module sge_tile
  import sge_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           tile_id,
  input  logic                 scan_en,
  // Scan inputs are wired only when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_mode,
  input  logic [1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           scan_out,
  input  logic                 disp_in_valid,
  input  logic                 disp_in_op,
  input  logic [1:0]           disp_in_tile,
  input  logic [SLOT_BITS-1:0] disp_in_slot,
  input  logic                 disp_in_first,
  input  logic [127:0]         disp_in_a,
  input  logic [127:0]         disp_in_b,
  output logic                 disp_out_valid,
  output logic                 disp_out_op,
  output logic [1:0]           disp_out_tile,
  output logic [SLOT_BITS-1:0] disp_out_slot,
  output logic                 disp_out_first,
  output logic [127:0]         disp_out_a,
  output logic [127:0]         disp_out_b,
  input  logic                 drain_in_valid,
  input  logic [255:0]         drain_in_data,
  output logic                 drain_out_valid,
  output logic [255:0]         drain_out_data,
  input  logic [RET_BITS-1:0]  ret_in,
  output logic [RET_BITS-1:0]  ret_out
);

  localparam int PAIR_BITS = SLOT_BITS + 1 + 2 * BLOCK_BITS;

  logic own_command;
  logic pair_push;
  logic drain_command;
  logic pair_ready;
  logic [PAIR_BITS-1:0] pair_head;
  logic pair_pop;
  logic array_busy;
  logic fetch;
  logic sums_valid;
  logic [6:0] array_slot;
  logic array_first;
  logic [3:0][3:0][17:0] sums;
  logic [3:0][255:0] ram_data;
  logic accumulate_read;
  logic accumulate_read_pair;
  logic [5:0] accumulate_read_address;
  logic accumulate_write;
  logic accumulate_write_pair;
  logic [5:0] accumulate_write_address;
  logic [1:0][255:0] accumulate_write_data;
  logic drain_read;
  logic [1:0] drain_read_macro;
  logic [5:0] drain_read_address;
  logic drain_take;
  logic [1:0] drain_take_macro;
  logic idle;
  logic [RET_BITS-1:0] own_return;

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // DISPATCH STATION
  sge_tile_station #(
    .WIDTH(DISP_BITS - 1)
  ) u_dispatch_station (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_valid(disp_in_valid),
    .load_data({disp_in_op, disp_in_tile, disp_in_slot, disp_in_first, disp_in_a, disp_in_b}),
    .valid(disp_out_valid),
    .data({disp_out_op, disp_out_tile, disp_out_slot, disp_out_first, disp_out_a, disp_out_b})
  );

  assign own_command = disp_out_valid && disp_out_tile == tile_id;
  assign pair_push = own_command && disp_out_op == OP_PAIR;
  assign drain_command = own_command && disp_out_op == OP_DRAIN;

  // PAIR QUEUE
  sge_tile_pair_fifo #(
    .WIDTH(PAIR_BITS)
  ) u_pair_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(pair_push),
    .push_data({disp_out_slot, disp_out_first, disp_out_a, disp_out_b}),
    .pop(pair_pop),
    .not_empty(pair_ready),
    .head(pair_head)
  );

  // ARRAY
  sge_tile_array u_array (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pair_ready(pair_ready),
    .pair_a(pair_head[2*BLOCK_BITS-1:BLOCK_BITS]),
    .pair_b(pair_head[BLOCK_BITS-1:0]),
    .pair_slot(pair_head[PAIR_BITS-1:PAIR_BITS-SLOT_BITS]),
    .pair_first(pair_head[2*BLOCK_BITS]),
    .pop(pair_pop),
    .busy(array_busy),
    .fetch(fetch),
    .sums_valid(sums_valid),
    .slot(array_slot),
    .first(array_first),
    .sums(sums)
  );

  // ACCUMULATE
  sge_tile_accumulate u_accumulate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fetch(fetch),
    .sums_valid(sums_valid),
    .slot(array_slot),
    .first(array_first),
    .sums(sums),
    .ram_data(ram_data),
    .read_valid(accumulate_read),
    .read_pair(accumulate_read_pair),
    .read_address(accumulate_read_address),
    .write_valid(accumulate_write),
    .write_pair(accumulate_write_pair),
    .write_address(accumulate_write_address),
    .write_data(accumulate_write_data)
  );

  // DRAIN READS
  sge_tile_drain u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .command(drain_command),
    .command_slot(disp_out_slot),
    .read_valid(drain_read),
    .read_macro(drain_read_macro),
    .read_address(drain_read_address),
    .take_valid(drain_take),
    .take_macro(drain_take_macro)
  );

  // PARTIAL BLOCK MACROS
  for (genvar m = 0; m < 4; m++) begin : g_psum
    logic accumulate_read_hit;
    logic accumulate_write_hit;
    logic drain_hit;
    logic [5:0] address;

    assign accumulate_read_hit = accumulate_read && accumulate_read_pair == m[1];
    assign accumulate_write_hit = accumulate_write && accumulate_write_pair == m[1];
    assign drain_hit = drain_read && drain_read_macro == 2'(m);

    always_comb begin
      if (accumulate_write_hit) begin
        address = accumulate_write_address;
      end else if (accumulate_read_hit) begin
        address = accumulate_read_address;
      end else begin
        address = drain_read_address;
      end
    end
  end

  sge_sram_64x256 u_psum_0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(g_psum[0].accumulate_read_hit || g_psum[0].accumulate_write_hit || g_psum[0].drain_hit),
    .write(g_psum[0].accumulate_write_hit),
    .address(g_psum[0].address),
    .write_data(accumulate_write_data[0]),
    .read_data(ram_data[0])
  );

  sge_sram_64x256 u_psum_1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(g_psum[1].accumulate_read_hit || g_psum[1].accumulate_write_hit || g_psum[1].drain_hit),
    .write(g_psum[1].accumulate_write_hit),
    .address(g_psum[1].address),
    .write_data(accumulate_write_data[1]),
    .read_data(ram_data[1])
  );

  sge_sram_64x256 u_psum_2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(g_psum[2].accumulate_read_hit || g_psum[2].accumulate_write_hit || g_psum[2].drain_hit),
    .write(g_psum[2].accumulate_write_hit),
    .address(g_psum[2].address),
    .write_data(accumulate_write_data[0]),
    .read_data(ram_data[2])
  );

  sge_sram_64x256 u_psum_3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(g_psum[3].accumulate_read_hit || g_psum[3].accumulate_write_hit || g_psum[3].drain_hit),
    .write(g_psum[3].accumulate_write_hit),
    .address(g_psum[3].address),
    .write_data(accumulate_write_data[1]),
    .read_data(ram_data[3])
  );

  // The drain runs only between windows, and a pair reads four cycles after the previous write
  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (!(drain_read && (accumulate_read || accumulate_write))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (!(accumulate_read && accumulate_write)));

  // DRAIN STATION
  sge_tile_station #(
    .WIDTH(BEAT_BITS)
  ) u_drain_station (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_valid(drain_in_valid || drain_take),
    .load_data(drain_take ? ram_data[drain_take_macro] : drain_in_data),
    .valid(drain_out_valid),
    .data(drain_out_data)
  );

  // The schedule keeps the bus free in the cycle a tile inserts its own half
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (!(drain_in_valid && drain_take)));

  // RETURN STATION
  assign idle = !pair_ready && !array_busy && !accumulate_write;

  always_comb begin
    own_return = '0;
    own_return[{1'b0, tile_id}] = pair_pop;
    own_return[{1'b1, tile_id}] = idle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_out <= '0;
    end else begin
      ret_out <= ret_in | own_return;
    end
  end

endmodule
