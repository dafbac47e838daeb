// Word queue and pair issue of the merge partition.
module sge_merge_issue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            word_read,
  input  logic [7:0]      word_address,
  input  logic [1:0]      word_first,
  input  logic [1:0]      word_last,
  input  logic [3:0]      word_mask,
  input  logic [3:0][8:0] word_position,
  // Index bytes are below 128, so bit 7 of each byte is never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     index_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            finish,
  input  logic            refused,
  input  logic            pair_ready,
  output logic            word_room,
  output logic            token,
  output logic            pair_valid,
  output logic            pair_end,
  output logic            pair_refused,
  output logic [8:0]      pair_a_addr,
  output logic [9:0]      pair_b_addr,
  output logic [1:0]      pair_row,
  output logic [6:0]      pair_col
);

  localparam int DEPTH = 4;

  logic [1:0] write_slot;
  logic [1:0] fill_slot;
  logic [1:0] read_slot;
  logic       fill_pending;
  logic [2:0] filled;
  logic       started;
  logic [1:0] offset;
  logic [3:0] rows_left;
  logic       head_valid;
  logic [1:0] current_offset;
  logic [3:0] current_rows;
  logic [1:0] row;
  logic [3:0] rows_after;
  logic       issue;
  logic       block_done;
  logic       pop;
  logic       output_clk;

  logic [DEPTH-1:0][7:0]      entry_address;
  logic [DEPTH-1:0][1:0]      entry_first;
  logic [DEPTH-1:0][1:0]      entry_last;
  logic [DEPTH-1:0][3:0]      entry_mask;
  logic [DEPTH-1:0][3:0][8:0] entry_position;
  logic [DEPTH-1:0][3:0][6:0] entry_column;

  // QUEUE ENTRIES
  // The word's place and rows are written with its read, and the index
  // word itself from the macro one cycle later.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic            meta_clk;
    logic            data_clk;
    logic [7:0]      address;
    logic [1:0]      first;
    logic [1:0]      last;
    logic [3:0]      mask;
    logic [3:0][8:0] position;
    logic [3:0][6:0] column;

    sge_clock_gate u_meta_gate (
      .clk(clk),
      .enable(word_read && write_slot == 2'(e)),
      .scan_en(scan_en),
      .gated_clk(meta_clk)
    );

    sge_clock_gate u_data_gate (
      .clk(clk),
      .enable(fill_pending && fill_slot == 2'(e)),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge meta_clk) begin
      address <= word_address;
      first <= word_first;
      last <= word_last;
      mask <= word_mask;
      position <= word_position;
    end

    always_ff @(posedge data_clk) begin
      for (int m = 0; m < 4; m++) begin
        column[m] <= index_data[8*m +: 7];
      end
    end

    assign entry_address[e] = address;
    assign entry_first[e] = first;
    assign entry_last[e] = last;
    assign entry_mask[e] = mask;
    assign entry_position[e] = position;
    assign entry_column[e] = column;
  end

  // OCCUPANCY
  assign word_room = {1'b0, filled} + {3'd0, fill_pending} < 4'(DEPTH);
  assign head_valid = filled != 3'd0;

  // NEXT PAIR
  assign current_offset = started ? offset : entry_first[read_slot];
  assign current_rows = started ? rows_left : entry_mask[read_slot];

  always_comb begin
    row = 2'd3;
    for (int r = 2; r >= 0; r--) begin
      if (current_rows[r]) begin
        row = 2'(r);
      end
    end
  end

  assign rows_after = current_rows & ~(4'd1 << row);
  assign block_done = rows_after == 4'd0;
  assign issue = head_valid && pair_ready;
  assign pop = issue && block_done && current_offset == entry_last[read_slot];

  // The token waits until every pair of the window has left.
  assign token = finish && !head_valid && !fill_pending && pair_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      fill_slot <= '0;
      read_slot <= '0;
      fill_pending <= 1'b0;
      filled <= '0;
      started <= 1'b0;
      offset <= '0;
      rows_left <= '0;
    end else begin
      if (word_read) begin
        write_slot <= write_slot + 2'd1;
        fill_slot <= write_slot;
      end
      fill_pending <= word_read;
      filled <= filled + {2'd0, fill_pending} - {2'd0, pop};
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
      if (issue) begin
        started <= !pop;
        if (block_done) begin
          offset <= current_offset + 2'd1;
          rows_left <= entry_mask[read_slot];
        end else begin
          offset <= current_offset;
          rows_left <= rows_after;
        end
      end
    end
  end

  // OUTPUT STROBES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_end <= 1'b0;
      pair_refused <= 1'b0;
    end else begin
      pair_valid <= issue || token;
      pair_end <= token;
      pair_refused <= token && refused;
    end
  end

  // OUTPUT FIELDS
  // The token carries zero fields. It leaves only from an empty queue, so
  // the queue state selects the fields and pair_ready drives only the gate.
  sge_clock_gate u_output_gate (
    .clk(clk),
    .enable(issue || token),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (head_valid) begin
      pair_a_addr <= entry_position[read_slot][row];
      pair_b_addr <= {entry_address[read_slot], current_offset};
      pair_row <= row;
      pair_col <= entry_column[read_slot][current_offset];
    end else begin
      pair_a_addr <= '0;
      pair_b_addr <= '0;
      pair_row <= '0;
      pair_col <= '0;
    end
  end

  // INVARIANTS
  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> ({1'b0, filled} + {3'd0, fill_pending} <= 4'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (head_valid) |-> current_rows != 4'd0);

endmodule
