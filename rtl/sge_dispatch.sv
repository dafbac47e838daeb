// Pair dispatcher: address queues, credits, value reads, written map and the dispatch register.
module sge_dispatch
  import sge_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   guard_done,

  // MERGE PAIRS
  input  logic                   pair_valid,
  input  logic                   pair_end,
  input  logic                   pair_refused,
  input  logic [A_ADDR_BITS-1:0] pair_a_addr,
  input  logic [B_ADDR_BITS-1:0] pair_b_addr,
  input  logic [1:0]             pair_row,
  input  logic [COL_BITS-1:0]    pair_col,
  output logic                   pair_ready,
  input  logic                   merge_busy,

  // VALUE MACROS
  output logic [1:0]             a_read,
  output logic [7:0]             a_read_address,
  output logic [3:0]             b_read,
  output logic [7:0]             b_read_address,
  input  logic [1:0][BLOCK_BITS-1:0] a_data,
  input  logic [3:0][BLOCK_BITS-1:0] b_data,

  // DRAIN COMMANDS AND MAP
  input  logic                   drain_issue,
  input  logic [1:0]             drain_tile,
  input  logic [SLOT_BITS-1:0]   drain_slot,
  input  logic                   map_clear,
  output logic [3:0][127:0]      written,         // window row, block column

  // WINDOW EVENTS
  output logic                   token_left,
  output logic                   token_refused,
  output logic                   quiet,

  // RETURN BUS
  input  logic [RET_BITS-1:0]    ret_in,

  // COUNTERS
  output logic                   count_pair,
  output logic [3:0]             count_stall,

  // DISPATCH REGISTER
  output logic                   disp_valid,
  output logic                   disp_op,
  output logic [1:0]             disp_tile,
  output logic [SLOT_BITS-1:0]   disp_slot,
  output logic                   disp_first,
  output logic [BLOCK_BITS-1:0]  disp_a,
  output logic [BLOCK_BITS-1:0]  disp_b
);

  localparam int ENTRY_BITS = A_ADDR_BITS + B_ADDR_BITS + SLOT_BITS;
  localparam int QUEUE_DEPTH = 8;

  // INPUT REGISTER
  logic in_valid;
  logic in_end;
  logic in_refused;
  logic [A_ADDR_BITS-1:0] in_a;
  logic [B_ADDR_BITS-1:0] in_b;
  logic [1:0] in_row;
  logic [COL_BITS-3:0] in_column;
  logic ready_last;

  // QUEUES
  logic [3:0][QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue;
  logic [3:0][2:0] write_pointer;
  logic [3:0][2:0] read_pointer;
  logic [3:0][3:0] occupancy;
  logic [3:0] push;
  logic [3:0] room;
  logic queues_empty;

  // ARBITER
  logic [3:0][2:0] credit;
  logic [3:0] eligible;
  logic [1:0] last_pick;
  logic pick;
  logic [1:0] pick_tile;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [RET_BITS-1:0] ret;
  logic [3:0] idle_seen;
  logic credits_full;
  logic token_pending;

  // READ STAGES
  logic read_valid;
  logic [1:0] read_tile;
  logic [SLOT_BITS-1:0] read_slot;
  logic [A_ADDR_BITS-1:0] read_a;
  logic [B_ADDR_BITS-1:0] read_b;
  logic data_valid;
  logic [1:0] data_tile;
  logic [SLOT_BITS-1:0] data_slot;
  logic [15:0] data_group;                  // map bits around the slot
  logic [3:0] data_bit;
  logic data_first;
  logic data_a_select;
  logic [1:0] data_b_select;
  logic disp_clk;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      push <= 4'd0;
    end else begin
      in_valid <= pair_valid;
      for (int t = 0; t < 4; t++) begin
        push[t] <= pair_valid & !pair_end & (pair_col[1:0] == 2'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      in_end <= pair_end;
      in_refused <= pair_refused;
      in_a <= pair_a_addr;
      in_b <= pair_b_addr;
      in_row <= pair_row;
      in_column <= pair_col[COL_BITS-1:2];
    end
  end

  // PAIR READY
  // Up to three pairs can be on their way when the register rises: one in the
  // input register, one leaving the merge, and the one that the current value allows.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      room[t] = occupancy[t] + {3'd0, push[t]} + {3'd0, ready_last} + {3'd0, pair_ready} < 4'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      pair_ready <= guard_done & (room == 4'hf);
      ready_last <= pair_ready;
    end
  end

  // ARBITER
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      eligible[t] = (occupancy[t] != 4'd0) & (credit[t] != 3'd0);
    end
  end

  always_comb begin
    pick = 1'b0;
    pick_tile = last_pick;
    for (int i = 4; i >= 1; i--) begin
      if (eligible[2'(last_pick + 2'(i))]) begin
        pick = 1'b1;
        pick_tile = 2'(last_pick + 2'(i));
      end
    end
  end

  assign pick_entry = queue[pick_tile][read_pointer[pick_tile]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= 2'd3;
    end else if (pick) begin
      last_pick <= pick_tile;
    end
  end

  // QUEUES
  // Entries hold between pushes, so each tile's queue is clocked only on a
  // push to it
  for (genvar t = 0; t < 4; t++) begin : g_queue
    logic queue_clk;
    logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entries;

    sge_clock_gate u_queue_gate (
      .clk(clk),
      .enable(push[t]),
      .scan_en(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (push[t]) begin
        entries[write_pointer[t]] <= {in_a, in_b, in_row, in_column};
      end
    end

    assign queue[t] = entries;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (push[t]) begin
          write_pointer[t] <= write_pointer[t] + 3'd1;
        end
        if (pick & (pick_tile == 2'(t))) begin
          read_pointer[t] <= read_pointer[t] + 3'd1;
        end
        occupancy[t] <= occupancy[t] + {3'd0, push[t]} - {3'd0, pick & (pick_tile == 2'(t))};
      end
    end
  end

  assign queues_empty = occupancy == '0;

  // CREDITS AND IDLE
  // Credits stay in reset through the guard, so that no credit from before a reset counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret <= '0;
    end else begin
      ret <= ret_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | !guard_done) begin
      credit <= {4{3'd4}};
      idle_seen <= 4'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        credit[t] <= credit[t] + {2'd0, ret[t]} - {2'd0, pick & (pick_tile == 2'(t))};
        if (ret[t]) begin
          idle_seen[t] <= 1'b0;
        end else if (ret[4+t]) begin
          idle_seen[t] <= 1'b1;
        end
      end
    end
  end

  assign credits_full = credit == {4{3'd4}};

  // WINDOW TOKEN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_pending <= 1'b0;
      token_refused <= 1'b0;
    end else if (in_valid & in_end) begin
      token_pending <= 1'b1;
      token_refused <= in_refused;
    end else if (token_left) begin
      token_pending <= 1'b0;
    end
  end

  assign token_left = token_pending & queues_empty & !read_valid & !data_valid;
  assign quiet = !token_pending & queues_empty & !read_valid & !data_valid & credits_full & (idle_seen == 4'hf) & !merge_busy;

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      read_tile <= pick_tile;
      {read_a, read_b, read_slot} <= pick_entry;
    end
  end

  assign a_read = {read_valid & read_a[0], read_valid & !read_a[0]};
  assign a_read_address = read_a[8:1];
  assign b_read[0] = read_valid & (read_b[1:0] == 2'd0);
  assign b_read[1] = read_valid & (read_b[1:0] == 2'd1);
  assign b_read[2] = read_valid & (read_b[1:0] == 2'd2);
  assign b_read[3] = read_valid & (read_b[1:0] == 2'd3);
  assign b_read_address = read_b[9:2];

  // WRITTEN MAP
  // One clock gate a window row. Its enable holds the reset and the clear, so
  // that both still reach every bit.
  for (genvar r = 0; r < 4; r++) begin : g_written
    logic row_write;
    logic row_clk;
    logic [127:0] row_bits;

    assign row_write = read_valid & (read_slot[6:5] == 2'(r));

    sge_clock_gate u_written_gate (
      .clk(clk),
      .enable(!rst_n | map_clear | row_write),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n | map_clear) begin
        row_bits <= '0;
      end else if (row_write) begin
        row_bits[{read_slot[4:0], read_tile}] <= 1'b1;
      end
    end

    assign written[r] = row_bits;
  end

  // DATA STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_tile <= read_tile;
      data_slot <= read_slot;
      data_group <= written[read_slot[6:5]][16*read_slot[4:2] +: 16];
      data_bit <= {read_slot[1:0], read_tile};
      data_a_select <= read_a[0];
      data_b_select <= read_b[1:0];
    end
  end

  // The map is read in two steps, a group in the read stage and the bit here,
  // to keep its 512-way selection out of one cycle.
  assign data_first = !data_group[data_bit];

  // DISPATCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= data_valid | drain_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid | drain_issue) begin
      disp_op <= drain_issue ? OP_DRAIN : OP_PAIR;
      disp_tile <= drain_issue ? drain_tile : data_tile;
      disp_slot <= drain_issue ? drain_slot : data_slot;
      disp_first <= data_first & !drain_issue;
    end
  end

  sge_clock_gate u_disp_gate (
    .clk(clk),
    .enable(data_valid),
    .scan_en(scan_en),
    .gated_clk(disp_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_a <= a_data[data_a_select];
    disp_b <= b_data[data_b_select];
  end

  // COUNTERS
  assign count_pair = data_valid;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      count_stall[t] = (occupancy[t] != 4'd0) & (credit[t] == 3'd0);
    end
  end

  // INVARIANTS
  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  a_drain_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (!(data_valid & drain_issue)));

  for (genvar t = 0; t < 4; t++) begin : g_check
    a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (!(push[t] & (occupancy[t] == 4'(QUEUE_DEPTH)))));
    a_credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (credit[t] <= 3'd4));
  end

endmodule
