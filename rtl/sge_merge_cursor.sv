// Cursor over the A block-column indexes of one window row.
module sge_merge_cursor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init,
  input  logic [8:0]  init_position,
  input  logic [9:0]  init_count,
  input  logic        fetch_enable,
  input  logic        fetch_grant,
  input  logic [31:0] fetch_data,
  input  logic        advance,
  output logic        fetch_request,
  output logic [6:0]  fetch_address,
  output logic        active,
  output logic        ready,
  output logic [7:0]  index,
  output logic [8:0]  position
);

  logic [9:0] remaining;
  logic [8:0] words_left;
  logic [1:0] slot_valid;
  logic       pending;
  logic       pending_slot;
  logic [8:0] init_words;
  logic       word_done;
  logic       head_valid;
  logic [7:0] head_index;
  logic       next_slot;
  logic       next_arriving;
  logic [1:0] next_byte;
  logic [7:0] next_in_word;
  logic [1:0][31:0] slot_word;

  // WORDS TO FETCH
  assign init_words = (init_count == 10'd0) ? 9'd0 : 9'(({9'd0, init_position[1:0]} + {1'b0, init_count} + 11'd3) >> 2);

  // HEAD
  // The head index and the active flag are registers of their own, so that
  // the step decision starts from flops.
  assign ready = head_valid;
  assign index = head_index;
  assign word_done = advance && position[1:0] == 2'd3;
  assign next_slot = !position[2];
  assign next_arriving = pending && pending_slot == next_slot;
  assign next_byte = position[1:0] + 2'd1;
  assign next_in_word = slot_word[position[2]][8*next_byte +: 8];

  // FETCH REQUEST
  // The ring slot of a word is bit 0 of its word address, so the slot under
  // the head is position[2] and the next fetch fills fetch_address[0].
  assign fetch_request = fetch_enable && words_left != 9'd0 && !pending && !slot_valid[fetch_address[0]];

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      remaining <= '0;
      active <= 1'b0;
      fetch_address <= '0;
      words_left <= '0;
      slot_valid <= '0;
      pending <= 1'b0;
      pending_slot <= 1'b0;
      head_valid <= 1'b0;
    end else if (init) begin
      head_valid <= 1'b0;
      position <= init_position;
      remaining <= init_count;
      active <= init_count != 10'd0;
      fetch_address <= init_position[8:2];
      words_left <= init_words;
      slot_valid <= '0;
      pending <= 1'b0;
    end else begin
      if (advance) begin
        position <= position + 9'd1;
        remaining <= remaining - 10'd1;
        active <= remaining != 10'd1;
      end
      if (fetch_grant) begin
        fetch_address <= fetch_address + 7'd1;
        words_left <= words_left - 9'd1;
        pending_slot <= fetch_address[0];
      end
      pending <= fetch_grant;
      if (word_done) begin
        head_valid <= slot_valid[next_slot] || next_arriving;
      end else if (!head_valid && pending && pending_slot == position[2]) begin
        head_valid <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (pending && pending_slot == 1'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (word_done && position[2] == 1'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // HEAD INDEX
  // A head that waits for its word takes it from the macro as it arrives.
  always_ff @(posedge clk) begin
    if (advance && !word_done) begin
      head_index <= next_in_word;
    end else if (word_done && next_arriving) begin
      head_index <= fetch_data[7:0];
    end else if (word_done) begin
      head_index <= slot_word[next_slot][7:0];
    end else if (!head_valid && pending && pending_slot == position[2]) begin
      head_index <= fetch_data[8*position[1:0] +: 8];
    end
  end

  // INDEX RING
  // The macro output is written straight into the slot in the cycle after
  // the grant, while it is valid.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        slot_clk;
    logic [31:0] word;

    sge_clock_gate u_gate (
      .clk(clk),
      .enable(pending && pending_slot == 1'(s)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= fetch_data;
    end

    assign slot_word[s] = word;
  end

  // INVARIANTS
  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (advance) |-> active && head_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (fetch_grant) |-> fetch_request);

endmodule
