// Merge partition: matches A and B block coordinates and issues block pairs.
module sge_merge
  import sge_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // Scan inputs are wired only when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_mode,
  input  logic [1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]             scan_out,
  input  logic                   wr_valid,
  input  logic [1:0]             wr_sel,
  input  logic [7:0]             wr_addr,
  input  logic [31:0]            wr_data,
  input  logic                   win_start,
  input  logic [WINDOW_BITS-1:0] win_number,
  input  logic [9:0]             win_count,
  input  logic [8:0]             a_rows,
  output logic                   pair_valid,
  input  logic                   pair_ready,
  output logic                   pair_end,
  output logic                   pair_refused,
  output logic [A_ADDR_BITS-1:0] pair_a_addr,
  output logic [B_ADDR_BITS-1:0] pair_b_addr,
  output logic [1:0]             pair_row,
  output logic [COL_BITS-1:0]    pair_col,
  output logic                   busy
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    CHECK,
    RUN,
    FINISH
  } state_t;

  state_t state;
  logic [2:0] phase;

  logic       write_valid;
  logic [1:0] write_select;
  logic [7:0] write_address;
  logic [31:0] write_data;
  logic       write_clk;

  logic [WINDOW_BITS-1:0] window_number;
  logic [9:0] window_count;
  logic [8:0] row_count;

  logic        pointer_read;
  logic        pointer_loaded;
  logic        pointer_clk;
  logic [31:0] pointer_word;
  logic [31:0] a_pointer_data;
  logic [15:0] pointer_start;
  logic [15:0] pointer_count;
  logic [8:0]  base;
  logic [15:0] base_start;
  logic        row_below;
  logic [8:0]  base_select;
  logic [8:0]  difference;
  logic [16:0] row_end;
  logic [16:0] limit;
  logic        end_valid;
  logic        check_row;
  logic [1:0]  check_index;
  logic        row_valid;
  logic        row_fail;
  logic        refused;

  logic [3:0]       cursor_init;
  logic [9:0]       cursor_count;
  logic [3:0]       fetch_request;
  logic [3:0]       fetch_grant;
  logic [3:0][6:0]  fetch_address;
  logic [6:0]       index_address;
  logic             index_read;
  logic [31:0]      a_index_data;
  logic [3:0]       active;
  logic [3:0]       ready;
  logic [3:0][7:0]  index;
  logic [3:0][8:0]  position;
  logic [3:0]       mask;
  logic [7:0]       minimum;
  logic             step;

  logic [31:0]      b_pointer_data;
  logic             queue_room;
  logic             queue_empty;
  logic             word_room;
  logic             word_read;
  logic [7:0]       word_address;
  logic [1:0]       word_first;
  logic [1:0]       word_last;
  logic [3:0]       word_mask;
  logic [3:0][8:0]  word_position;
  logic [31:0]      b_index_data;
  logic             token;
  logic [3:0]       write_enable;

  assign scan_out = 2'b00;

  // MACRO WRITE PORT
  // Writes are registered at the boundary and reach the macros one cycle
  // later. The window therefore waits one cycle (START) before its first read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  sge_clock_gate u_write_gate (
    .clk(clk),
    .enable(wr_valid),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_select <= wr_sel;
    write_address <= wr_addr;
    write_data <= wr_data;
  end

  // WINDOW
  always_ff @(posedge clk) begin
    if (win_start) begin
      window_number <= win_number;
      window_count <= win_count;
      row_count <= a_rows;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= '0;
      busy <= 1'b0;
      refused <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (win_start) begin
            state <= START;
            busy <= 1'b1;
          end
        end
        START: begin
          state <= CHECK;
          phase <= '0;
          refused <= 1'b0;
        end
        CHECK: begin
          phase <= phase + 3'd1;
          if (row_fail) begin
            refused <= 1'b1;
          end
          if (phase == 3'd6) begin
            state <= (refused || row_fail) ? FINISH : RUN;
          end
        end
        RUN: begin
          if (active == 4'd0 && queue_empty) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (token) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A ROW POINTERS
  // Rows 4w to 4w+3 are read in phases 0 to 3 and registered in the next
  // cycle. Each row then sets up its cursor, and its end is compared one
  // cycle after that.
  assign pointer_read = state == CHECK && phase < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_loaded <= 1'b0;
    end else begin
      pointer_loaded <= pointer_read;
    end
  end

  sge_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(pointer_loaded),
    .scan_en(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    pointer_word <= a_pointer_data;
  end

  // WINDOW CHECK
  // A row fails when start - base + count exceeds the window count. It is
  // compared as start + count against base + count of the window, the same
  // rule without a sign. A non-empty row that starts below the base fails too,
  // because its A addresses would wrap. An empty row is not checked: its end
  // is taken as 0, so its start is free.
  assign check_row = state == CHECK && phase >= 3'd2 && phase < 3'd6;
  assign check_index = 2'(phase - 3'd2);
  assign pointer_start = pointer_word[15:0];
  assign pointer_count = pointer_word[31:16];
  assign base_select = (check_index == 2'd0) ? pointer_start[8:0] : base;
  assign difference = pointer_start[8:0] - base_select;
  assign row_valid = {1'b0, window_number, check_index} < row_count;

  always_ff @(posedge clk) begin
    if (check_row && check_index == 2'd0) begin
      base <= pointer_start[8:0];
      base_start <= pointer_start;
      limit <= {1'b0, pointer_start} + {7'd0, window_count};
    end
    if (check_row) begin
      row_end <= (pointer_count == 16'd0) ? 17'd0 : {1'b0, pointer_start} + {1'b0, pointer_count};
      row_below <= check_index != 2'd0 && pointer_start < base_start && pointer_count != 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= check_row && row_valid;
    end
  end

  assign row_fail = end_valid && (row_end > limit || row_below);

  // ROW CURSORS
  assign cursor_count = row_valid ? pointer_count[9:0] : 10'd0;

  for (genvar r = 0; r < 4; r++) begin : g_row
    assign cursor_init[r] = check_row && check_index == 2'(r);

    sge_merge_cursor u_cursor (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .init(cursor_init[r]),
      .init_position(difference),
      .init_count(cursor_count),
      .fetch_enable(state == RUN),
      .fetch_grant(fetch_grant[r]),
      .fetch_data(a_index_data),
      .advance(step && mask[r]),
      .fetch_request(fetch_request[r]),
      .fetch_address(fetch_address[r]),
      .active(active[r]),
      .ready(ready[r]),
      .index(index[r]),
      .position(position[r])
    );
  end

  // A INDEX FETCH
  always_comb begin
    fetch_grant = '0;
    for (int r = 3; r >= 0; r--) begin
      if (fetch_request[r]) begin
        fetch_grant = 4'd1 << r;
      end
    end
  end

  always_comb begin
    index_address = '0;
    for (int r = 0; r < 4; r++) begin
      index_address = index_address | (fetch_address[r] & {7{fetch_grant[r]}});
    end
  end

  assign index_read = fetch_request != 4'd0;

  // STEP
  // A step waits until every active row shows its head, takes the smallest
  // index and reads that B row pointer.
  sge_merge_min u_min (
    .active(active),
    .index(index),
    .mask(mask),
    .minimum(minimum)
  );

  assign step = state == RUN && active != 4'd0 && (ready | ~active) == 4'hF && queue_room;

  // B ROW WALK
  sge_merge_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(step),
    .step_mask(mask),
    .step_position(position),
    .pointer_data(b_pointer_data),
    .word_room(word_room),
    .room(queue_room),
    .empty(queue_empty),
    .word_read(word_read),
    .word_address(word_address),
    .word_first(word_first),
    .word_last(word_last),
    .word_mask(word_mask),
    .word_position(word_position)
  );

  // PAIR ISSUE
  sge_merge_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_read(word_read),
    .word_address(word_address),
    .word_first(word_first),
    .word_last(word_last),
    .word_mask(word_mask),
    .word_position(word_position),
    .index_data(b_index_data),
    .finish(state == FINISH),
    .refused(refused),
    .pair_ready(pair_ready),
    .word_room(word_room),
    .token(token),
    .pair_valid(pair_valid),
    .pair_end(pair_end),
    .pair_refused(pair_refused),
    .pair_a_addr(pair_a_addr),
    .pair_b_addr(pair_b_addr),
    .pair_row(pair_row),
    .pair_col(pair_col)
  );

  // MACROS
  for (genvar m = 0; m < 4; m++) begin : g_write
    assign write_enable[m] = write_valid && write_select == 2'(m);
  end

  sge_sram_256x32 u_a_pointers (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write_enable[SEL_A_POINTERS] || pointer_read),
    .write(write_enable[SEL_A_POINTERS]),
    .address(write_enable[SEL_A_POINTERS] ? write_address : {window_number, phase[1:0]}),
    .write_data(write_data),
    .read_data(a_pointer_data)
  );

  sge_sram_256x32 u_a_indexes (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write_enable[SEL_A_INDEXES] || index_read),
    .write(write_enable[SEL_A_INDEXES]),
    .address(write_enable[SEL_A_INDEXES] ? write_address : {1'b0, index_address}),
    .write_data(write_data),
    .read_data(a_index_data)
  );

  sge_sram_256x32 u_b_pointers (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write_enable[SEL_B_POINTERS] || step),
    .write(write_enable[SEL_B_POINTERS]),
    .address(write_enable[SEL_B_POINTERS] ? write_address : minimum),
    .write_data(write_data),
    .read_data(b_pointer_data)
  );

  sge_sram_256x32 u_b_indexes (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write_enable[SEL_B_INDEXES] || word_read),
    .write(write_enable[SEL_B_INDEXES]),
    .address(write_enable[SEL_B_INDEXES] ? write_address : word_address),
    .write_data(write_data),
    .read_data(b_index_data)
  );

  // INVARIANTS
  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (wr_valid) |-> !busy);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (win_start) |-> state == IDLE);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (pair_valid) |-> $past(pair_ready));

endmodule
