// Block-sparse INT8 SpGEMM engine: stream ports, value macros, partitions and registers.
module sge_top
  import sge_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 presetn,

  input  logic [BEAT_BITS-1:0] s_axis_tdata,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic                 s_axis_tlast,

  output logic [BEAT_BITS-1:0] m_axis_tdata,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic                 m_axis_tlast,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  input  logic                 scan_en,
  input  logic                 scan_mode,
  // The top's own chains exist only once the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  // A drain command holds places for its two beats from its issue until they
  // leave the FIFO, 12 and 13 edges later. At one beat a cycle 12 places are
  // then taken when the next command asks for two, so 14 entries keep up with
  // a ready sink.
  localparam int EGRESS_DEPTH = 14;

  // RESETS
  logic core_async_n;
  logic core_rst_n;
  logic merge_rst_n;
  logic [3:0] tile_rst_n;
  logic guard_done;
  logic apb_rst_n;

  // INGRESS
  logic stream_ready;
  logic ctrl_enable;
  logic clear_errors;
  logic [7:0] errors;
  logic [3:0] valid_flags;
  logic [8:0] load_rows;
  logic window_load;
  logic [WINDOW_BITS-1:0] load_number;
  logic [9:0] load_count;
  logic [1:0] a_write;
  logic [3:0] b_write;
  logic [7:0] value_address;
  logic [BEAT_BITS-1:0] value_data;
  logic wr_valid;
  logic [1:0] wr_sel;
  logic [7:0] wr_addr;
  logic [31:0] wr_data;

  // WINDOWS
  logic win_start;
  logic [WINDOW_BITS-1:0] win_number;
  logic [9:0] win_count;
  logic [8:0] a_rows;
  logic window_pending;
  logic window_refused;
  logic computed;
  logic drain_go;
  logic map_clear;
  logic [3:0] phase;
  logic count_compute;
  logic count_busy;
  logic count_window;

  // MERGE
  logic pair_valid;
  logic pair_ready;
  logic pair_end;
  logic pair_refused;
  logic [A_ADDR_BITS-1:0] pair_a_addr;
  logic [B_ADDR_BITS-1:0] pair_b_addr;
  logic [1:0] pair_row;
  logic [COL_BITS-1:0] pair_col;
  logic merge_busy;

  // DISPATCH
  logic [1:0] a_read;
  logic [7:0] a_read_address;
  logic [3:0] b_read;
  logic [7:0] b_read_address;
  logic [1:0][BLOCK_BITS-1:0] a_data;
  logic [3:0][BLOCK_BITS-1:0] b_data;
  logic [3:0][127:0] written;
  logic token_left;
  logic token_refused;
  logic quiet;
  logic count_pair;
  logic [3:0] count_stall;

  // DRAIN
  logic drain_issue;
  logic [1:0] drain_tile;
  logic [SLOT_BITS-1:0] drain_slot;
  logic drain_done;
  logic release_beat;
  logic beat_valid;
  logic beat_last;
  logic [BEAT_BITS-1:0] beat_data;
  logic out_valid;

  // TILE BUSES
  // Index k is the bus at the west side of tile k, and index 4 the east end.
  // Tile 3 drives the dispatch bus on to nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] disp_valid;
  logic [4:0] disp_op;
  logic [4:0][1:0] disp_tile;
  logic [4:0][SLOT_BITS-1:0] disp_slot;
  logic [4:0] disp_first;
  logic [4:0][BLOCK_BITS-1:0] disp_a;
  logic [4:0][BLOCK_BITS-1:0] disp_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] drain_valid;
  logic [4:0][BEAT_BITS-1:0] drain_data;
  logic [4:0][RET_BITS-1:0] ret;

  // SCAN
  assign scan_out[15:10] = 6'd0;

  // RESETS
  sge_reset_ctrl u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_mode(scan_mode),
    .core_async_n(core_async_n),
    .core_rst_n(core_rst_n),
    .merge_rst_n(merge_rst_n),
    .tile_rst_n(tile_rst_n),
    .guard_done(guard_done),
    .apb_rst_n(apb_rst_n)
  );

  // STREAM PORTS
  // Both ports close as soon as rst_n falls, ahead of the synchronous reset.
  assign s_axis_tready = stream_ready & core_async_n;
  assign m_axis_tvalid = out_valid & core_async_n;

  // INGRESS
  sge_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .guard_done(guard_done),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .stream_ready(stream_ready),
    .ctrl_enable(ctrl_enable),
    .clear_errors(clear_errors),
    .window_pending(window_pending),
    .window_refused(window_refused),
    .errors(errors),
    .valid_flags(valid_flags),
    .a_rows(load_rows),
    .window_load(window_load),
    .window_number(load_number),
    .window_count(load_count),
    .a_write(a_write),
    .b_write(b_write),
    .value_address(value_address),
    .value_data(value_data),
    .wr_valid(wr_valid),
    .wr_sel(wr_sel),
    .wr_addr(wr_addr),
    .wr_data(wr_data)
  );

  // VALUE MACROS
  // Loads and pair reads never meet, because packets wait while a window computes.
  sge_sram_256x128 u_a_values_0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(a_write[0] | a_read[0]),
    .write(a_write[0]),
    .address(a_write[0] ? value_address : a_read_address),
    .write_data(value_data[127:0]),
    .read_data(a_data[0])
  );

  sge_sram_256x128 u_a_values_1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(a_write[1] | a_read[1]),
    .write(a_write[1]),
    .address(a_write[1] ? value_address : a_read_address),
    .write_data(value_data[255:128]),
    .read_data(a_data[1])
  );

  sge_sram_256x128 u_b_values_0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(b_write[0] | b_read[0]),
    .write(b_write[0]),
    .address(b_write[0] ? value_address : b_read_address),
    .write_data(value_data[127:0]),
    .read_data(b_data[0])
  );

  sge_sram_256x128 u_b_values_1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(b_write[1] | b_read[1]),
    .write(b_write[1]),
    .address(b_write[1] ? value_address : b_read_address),
    .write_data(value_data[255:128]),
    .read_data(b_data[1])
  );

  sge_sram_256x128 u_b_values_2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(b_write[2] | b_read[2]),
    .write(b_write[2]),
    .address(b_write[2] ? value_address : b_read_address),
    .write_data(value_data[127:0]),
    .read_data(b_data[2])
  );

  sge_sram_256x128 u_b_values_3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(b_write[3] | b_read[3]),
    .write(b_write[3]),
    .address(b_write[3] ? value_address : b_read_address),
    .write_data(value_data[255:128]),
    .read_data(b_data[3])
  );

  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  a_value_port: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) $past(core_rst_n, 8) === 1'b1 |-> (((a_write & a_read) == 2'b00) & ((b_write & b_read) == 4'b0000)));

  // WINDOWS
  sge_window_ctrl u_window (
    .clk(clk),
    .rst_n(core_rst_n),
    .window_load(window_load),
    .load_number(load_number),
    .load_count(load_count),
    .load_rows(load_rows),
    .token_left(token_left),
    .token_refused(token_refused),
    .quiet(quiet),
    .drain_done(drain_done),
    .win_start(win_start),
    .win_number(win_number),
    .win_count(win_count),
    .a_rows(a_rows),
    .window_pending(window_pending),
    .window_refused(window_refused),
    .computed(computed),
    .drain_go(drain_go),
    .map_clear(map_clear),
    .phase(phase),
    .count_compute(count_compute),
    .count_busy(count_busy),
    .count_window(count_window)
  );

  // MERGE PARTITION
  sge_merge u_merge (
    .clk(clk),
    .rst_n(merge_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .wr_valid(wr_valid),
    .wr_sel(wr_sel),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .win_start(win_start),
    .win_number(win_number),
    .win_count(win_count),
    .a_rows(a_rows),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_end(pair_end),
    .pair_refused(pair_refused),
    .pair_a_addr(pair_a_addr),
    .pair_b_addr(pair_b_addr),
    .pair_row(pair_row),
    .pair_col(pair_col),
    .busy(merge_busy)
  );

  // DISPATCH
  sge_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .guard_done(guard_done),
    .pair_valid(pair_valid),
    .pair_end(pair_end),
    .pair_refused(pair_refused),
    .pair_a_addr(pair_a_addr),
    .pair_b_addr(pair_b_addr),
    .pair_row(pair_row),
    .pair_col(pair_col),
    .pair_ready(pair_ready),
    .merge_busy(merge_busy),
    .a_read(a_read),
    .a_read_address(a_read_address),
    .b_read(b_read),
    .b_read_address(b_read_address),
    .a_data(a_data),
    .b_data(b_data),
    .drain_issue(drain_issue),
    .drain_tile(drain_tile),
    .drain_slot(drain_slot),
    .map_clear(map_clear),
    .written(written),
    .token_left(token_left),
    .token_refused(token_refused),
    .quiet(quiet),
    .ret_in(ret[0]),
    .count_pair(count_pair),
    .count_stall(count_stall),
    .disp_valid(disp_valid[0]),
    .disp_op(disp_op[0]),
    .disp_tile(disp_tile[0]),
    .disp_slot(disp_slot[0]),
    .disp_first(disp_first[0]),
    .disp_a(disp_a[0]),
    .disp_b(disp_b[0])
  );

  // COMPUTE TILES
  sge_tile u_tile_0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .tile_id(2'd0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .disp_in_valid(disp_valid[0]),
    .disp_in_op(disp_op[0]),
    .disp_in_tile(disp_tile[0]),
    .disp_in_slot(disp_slot[0]),
    .disp_in_first(disp_first[0]),
    .disp_in_a(disp_a[0]),
    .disp_in_b(disp_b[0]),
    .disp_out_valid(disp_valid[1]),
    .disp_out_op(disp_op[1]),
    .disp_out_tile(disp_tile[1]),
    .disp_out_slot(disp_slot[1]),
    .disp_out_first(disp_first[1]),
    .disp_out_a(disp_a[1]),
    .disp_out_b(disp_b[1]),
    .drain_in_valid(drain_valid[1]),
    .drain_in_data(drain_data[1]),
    .drain_out_valid(drain_valid[0]),
    .drain_out_data(drain_data[0]),
    .ret_in(ret[1]),
    .ret_out(ret[0])
  );

  sge_tile u_tile_1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .tile_id(2'd1),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .disp_in_valid(disp_valid[1]),
    .disp_in_op(disp_op[1]),
    .disp_in_tile(disp_tile[1]),
    .disp_in_slot(disp_slot[1]),
    .disp_in_first(disp_first[1]),
    .disp_in_a(disp_a[1]),
    .disp_in_b(disp_b[1]),
    .disp_out_valid(disp_valid[2]),
    .disp_out_op(disp_op[2]),
    .disp_out_tile(disp_tile[2]),
    .disp_out_slot(disp_slot[2]),
    .disp_out_first(disp_first[2]),
    .disp_out_a(disp_a[2]),
    .disp_out_b(disp_b[2]),
    .drain_in_valid(drain_valid[2]),
    .drain_in_data(drain_data[2]),
    .drain_out_valid(drain_valid[1]),
    .drain_out_data(drain_data[1]),
    .ret_in(ret[2]),
    .ret_out(ret[1])
  );

  sge_tile u_tile_2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .tile_id(2'd2),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .disp_in_valid(disp_valid[2]),
    .disp_in_op(disp_op[2]),
    .disp_in_tile(disp_tile[2]),
    .disp_in_slot(disp_slot[2]),
    .disp_in_first(disp_first[2]),
    .disp_in_a(disp_a[2]),
    .disp_in_b(disp_b[2]),
    .disp_out_valid(disp_valid[3]),
    .disp_out_op(disp_op[3]),
    .disp_out_tile(disp_tile[3]),
    .disp_out_slot(disp_slot[3]),
    .disp_out_first(disp_first[3]),
    .disp_out_a(disp_a[3]),
    .disp_out_b(disp_b[3]),
    .drain_in_valid(drain_valid[3]),
    .drain_in_data(drain_data[3]),
    .drain_out_valid(drain_valid[2]),
    .drain_out_data(drain_data[2]),
    .ret_in(ret[3]),
    .ret_out(ret[2])
  );

  sge_tile u_tile_3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .tile_id(2'd3),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .disp_in_valid(disp_valid[3]),
    .disp_in_op(disp_op[3]),
    .disp_in_tile(disp_tile[3]),
    .disp_in_slot(disp_slot[3]),
    .disp_in_first(disp_first[3]),
    .disp_in_a(disp_a[3]),
    .disp_in_b(disp_b[3]),
    .disp_out_valid(disp_valid[4]),
    .disp_out_op(disp_op[4]),
    .disp_out_tile(disp_tile[4]),
    .disp_out_slot(disp_slot[4]),
    .disp_out_first(disp_first[4]),
    .disp_out_a(disp_a[4]),
    .disp_out_b(disp_b[4]),
    .drain_in_valid(drain_valid[4]),
    .drain_in_data(drain_data[4]),
    .drain_out_valid(drain_valid[3]),
    .drain_out_data(drain_data[3]),
    .ret_in(ret[4]),
    .ret_out(ret[3])
  );

  assign drain_valid[4] = 1'b0;
  assign drain_data[4] = '0;
  assign ret[4] = '0;

  // DRAIN
  sge_drain #(
    .EGRESS_DEPTH(EGRESS_DEPTH)
  ) u_drain (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .computed(computed),
    .drain_go(drain_go),
    .window_number(win_number),
    .written(written),
    .drain_done(drain_done),
    .drain_issue(drain_issue),
    .drain_tile(drain_tile),
    .drain_slot(drain_slot),
    .drain_valid(drain_valid[0]),
    .drain_data(drain_data[0]),
    .release_beat(release_beat),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_data(beat_data)
  );

  // EGRESS
  sge_egress #(
    .DEPTH(EGRESS_DEPTH)
  ) u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .release_beat(release_beat),
    .out_valid(out_valid),
    .out_last(m_axis_tlast),
    .out_data(m_axis_tdata),
    .out_ready(m_axis_tready)
  );

  // REGISTERS
  sge_regs u_regs (
    .pclk(pclk),
    .prst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(core_rst_n),
    .ctrl_enable(ctrl_enable),
    .clear_errors(clear_errors),
    .status({phase[3:1], valid_flags, 3'd0, phase[0]}),
    .errors(errors),
    .count_pair(count_pair),
    .count_compute(count_compute),
    .count_busy(count_busy),
    .count_window(count_window),
    .count_stall(count_stall)
  );

endmodule
