// Step queue and B index word reader of the merge partition.
module sge_merge_fetch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            step,
  input  logic [3:0]      step_mask,
  input  logic [3:0][8:0] step_position,
  // Only the start and count bits that a checked pointer can use are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     pointer_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            word_room,
  output logic            room,
  output logic            empty,
  output logic            word_read,
  output logic [7:0]      word_address,
  output logic [1:0]      word_first,
  output logic [1:0]      word_last,
  output logic [3:0]      word_mask,
  output logic [3:0][8:0] word_position
);

  localparam int DEPTH = 4;

  logic [1:0] write_slot;
  logic [1:0] fill_slot;
  logic [1:0] read_slot;
  logic       fill_pending;
  logic [2:0] filled;
  logic       started;
  logic [7:0] next_word;
  logic       head_valid;
  logic       word_is_last;
  logic       pop;
  logic [9:0] pointer_start;
  logic [7:0] pointer_count;
  logic [9:0] pointer_end;

  logic [DEPTH-1:0][3:0]      entry_mask;
  logic [DEPTH-1:0][3:0][8:0] entry_position;
  logic [DEPTH-1:0][7:0]      entry_first_word;
  logic [DEPTH-1:0][1:0]      entry_first_offset;
  logic [DEPTH-1:0][7:0]      entry_last_word;
  logic [DEPTH-1:0][1:0]      entry_last_offset;
  logic [DEPTH-1:0]           entry_empty;

  // B ROW POINTER
  // Pointers are range-checked at load (count at most 128, end at most
  // 1,024), so only their low bits are kept.
  assign pointer_start = pointer_data[9:0];
  assign pointer_count = pointer_data[23:16];
  assign pointer_end = pointer_start + {2'd0, pointer_count} - 10'd1;

  // QUEUE ENTRIES
  // A step writes its rows here, and the pointer read that it started
  // arrives one cycle later.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic            meta_clk;
    logic            pointer_clk;
    logic [3:0]      mask;
    logic [3:0][8:0] position;
    logic [7:0]      first_word;
    logic [1:0]      first_offset;
    logic [7:0]      last_word;
    logic [1:0]      last_offset;
    logic            empty_row;

    sge_clock_gate u_meta_gate (
      .clk(clk),
      .enable(step && write_slot == 2'(e)),
      .scan_en(scan_en),
      .gated_clk(meta_clk)
    );

    sge_clock_gate u_pointer_gate (
      .clk(clk),
      .enable(fill_pending && fill_slot == 2'(e)),
      .scan_en(scan_en),
      .gated_clk(pointer_clk)
    );

    always_ff @(posedge meta_clk) begin
      mask <= step_mask;
      position <= step_position;
    end

    always_ff @(posedge pointer_clk) begin
      first_word <= pointer_start[9:2];
      first_offset <= pointer_start[1:0];
      last_word <= pointer_end[9:2];
      last_offset <= pointer_end[1:0];
      empty_row <= pointer_count == 8'd0;
    end

    assign entry_mask[e] = mask;
    assign entry_position[e] = position;
    assign entry_first_word[e] = first_word;
    assign entry_first_offset[e] = first_offset;
    assign entry_last_word[e] = last_word;
    assign entry_last_offset[e] = last_offset;
    assign entry_empty[e] = empty_row;
  end

  // OCCUPANCY
  assign room = {1'b0, filled} + {3'd0, fill_pending} < 4'(DEPTH);
  assign empty = filled == 3'd0 && !fill_pending;
  assign head_valid = filled != 3'd0;

  // WORD WALK
  assign word_address = started ? next_word : entry_first_word[read_slot];
  assign word_is_last = word_address == entry_last_word[read_slot];
  assign word_first = started ? 2'd0 : entry_first_offset[read_slot];
  assign word_last = word_is_last ? entry_last_offset[read_slot] : 2'd3;
  assign word_mask = entry_mask[read_slot];
  assign word_position = entry_position[read_slot];
  assign word_read = head_valid && !entry_empty[read_slot] && word_room;
  assign pop = head_valid && (entry_empty[read_slot] || (word_room && word_is_last));

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      fill_slot <= '0;
      read_slot <= '0;
      fill_pending <= 1'b0;
      filled <= '0;
      started <= 1'b0;
      next_word <= '0;
    end else begin
      if (step) begin
        write_slot <= write_slot + 2'd1;
        fill_slot <= write_slot;
      end
      fill_pending <= step;
      filled <= filled + {2'd0, fill_pending} - {2'd0, pop};
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
      if (pop) begin
        started <= 1'b0;
      end else if (word_read) begin
        started <= 1'b1;
      end
      if (word_read) begin
        next_word <= word_address + 8'd1;
      end
    end
  end

  // INVARIANTS
  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (step) |-> room);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (filled <= 3'(DEPTH)));

endmodule
