// Input stream parser: packet checks, resident-structure writes and window loads.
module sge_ingress
  import sge_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 guard_done,

  // STREAM
  input  logic [BEAT_BITS-1:0] s_axis_tdata,
  input  logic                 s_axis_tvalid,
  input  logic                 s_axis_tlast,
  output logic                 stream_ready,

  // CONTROL
  input  logic                 ctrl_enable,
  input  logic                 clear_errors,
  input  logic                 window_pending,
  input  logic                 window_refused,
  output logic [7:0]           errors,
  output logic [3:0]           valid_flags,     // B pointers, B indexes, B values, A pointers
  output logic [8:0]           a_rows,
  output logic                 window_load,
  output logic [WINDOW_BITS-1:0] window_number,
  output logic [9:0]           window_count,

  // VALUE MACROS
  output logic [1:0]           a_write,
  output logic [3:0]           b_write,
  output logic [7:0]           value_address,
  output logic [BEAT_BITS-1:0] value_data,

  // MERGE MACROS
  output logic                 wr_valid,
  output logic [1:0]           wr_sel,
  output logic [7:0]           wr_addr,
  output logic [31:0]          wr_data
);

  typedef struct packed {
    logic [7:0] errors;
    logic [3:0] clear_flags;
    logic [2:0] kind;
    logic empty;
    logic [9:0] last_beat;
    logic [4:0] index_beats;
    logic [10:0] count;
    logic [WINDOW_BITS-1:0] window;
  } header_t;

  // PORT REGISTERS
  logic in_valid;
  logic in_last;
  logic [BEAT_BITS-1:0] in_data;

  // SKID BUFFER
  logic [1:0] skid_count;
  logic [1:0] skid_last;
  logic [1:0][BEAT_BITS-1:0] skid_data;
  header_t [1:0] skid_header;
  header_t arrival;
  header_t header;
  logic head_valid;
  logic head_last;
  logic [BEAT_BITS-1:0] head_data;
  logic consume;
  logic skid_push;
  logic skid_pop;
  logic skid_write;
  logic skid_read;
  logic [1:0] skid_count_next;
  logic [1:0] skid_load;
  logic [1:0] skid_clk;

  // PACKET STATE
  logic in_packet;
  logic discarding;
  logic bad;
  logic [2:0] kind;
  logic [9:0] last_beat;
  logic [9:0] beat;
  logic [8:0] value_beat;
  logic [4:0] index_beats;
  logic [10:0] entries_left;
  logic [9:0] packet_count;
  logic [WINDOW_BITS-1:0] packet_window;
  logic [8:0] b_rows;

  // HEADER DECODE
  logic marker_ok;
  logic [3:0] head_kind;
  logic kind_known;
  logic [15:0] head_length;
  logic [15:0] head_count;
  logic [7:0] head_window;
  logic [10:0] count_low;
  logic count_ok;
  logic [9:0] eighths;
  logic [9:0] thirty_seconds;
  logic [9:0] halves;
  logic [9:0] required_length;
  logic length_ok;
  logic refuse;
  logic at_boundary;
  logic boundary_next;
  logic arriving;
  logic open_header;
  logic header_take;
  logic header_error;
  logic [7:0] header_errors;

  // PAYLOAD
  logic payload_take;
  logic at_last_beat;
  logic early_last;
  logic missing_last;
  logic words_beat;
  logic item_accept;
  logic item_push;
  logic [5:0] beat_entries;
  logic [5:0] per_beat;

  // ITEM STAGE
  logic item_valid;
  logic item_words;
  logic item_end;
  logic item_a;                    // A value beat
  logic item_b;                    // B value beat
  logic [2:0] item_kind;
  logic [1:0] item_sel;
  logic [4:0] item_beat;
  logic [5:0] item_entries;
  logic [2:0] item_word;
  logic [8:0] item_value_beat;
  logic [BEAT_BITS-1:0] item_data;
  logic item_clk;
  logic item_load;
  logic [31:0] word;
  logic [3:0] word_mask;

  // CHECK STAGE
  logic check_valid;
  logic check_end;
  logic [2:0] check_kind;
  logic [1:0] check_sel;
  logic [3:0] check_mask;
  logic [31:0] check_word;
  logic index_error;
  logic pointer_error;
  logic [3:0] index_bad;
  logic [16:0] pointer_end;
  logic complete;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid & stream_ready;
    end
  end

  // HEADER GATE
  // A header is taken only once the previous packet has taken effect, with
  // ENABLE set and no window loaded or computing. Every header waits alike,
  // since its kind is not known before it is taken. The tlast of the beat now
  // at the port closes the gate at once, so the next header is never taken early.
  assign arriving = s_axis_tvalid & stream_ready;
  assign boundary_next = arriving ? s_axis_tlast : at_boundary;
  assign open_header = ctrl_enable & !window_pending & !in_valid & (skid_count == 2'd0) & !in_packet & !discarding & !item_valid & !check_valid;

  // SKID BUFFER
  // An arriving beat is always written at the write pointer, which is free
  // whenever a beat can arrive, so the wide writes wait for no decision.
  assign head_valid = (skid_count != 2'd0) | in_valid;
  assign head_data = (skid_count != 2'd0) ? skid_data[skid_read] : in_data;
  assign head_last = (skid_count != 2'd0) ? skid_last[skid_read] : in_last;

  assign skid_pop = consume & (skid_count != 2'd0);
  assign skid_push = in_valid & ((skid_count != 2'd0) | !consume);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign skid_load[0] = in_valid & !skid_write;
  assign skid_load[1] = in_valid & skid_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      stream_ready <= 1'b0;
      at_boundary <= 1'b1;
    end else begin
      at_boundary <= boundary_next;
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
      // Room for the beat that may arrive now and for one more
      stream_ready <= guard_done & ({1'b0, skid_count_next} + {2'b00, stream_ready} <= 3'd1) & (arriving ? !s_axis_tlast : (open_header | !at_boundary));
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    sge_clock_gate u_gate (
      .clk(clk),
      .enable(skid_load[i]),
      .scan_en(scan_en),
      .gated_clk(skid_clk[i])
    );

    logic [BEAT_BITS:0] stored;
    header_t stored_header;

    always_ff @(posedge skid_clk[i]) begin
      stored <= {in_last, in_data};
      stored_header <= arrival;
    end

    assign {skid_last[i], skid_data[i]} = stored;
    assign skid_header[i] = stored_header;
  end

  // HEADER DECODE
  // Every arriving beat is decoded as a header before it enters the skid
  // buffer, so that the parser reads finished checks. The flags and row count
  // that a window is checked against cannot change while a header waits,
  // because the gate admits a header only to an idle parser.
  assign marker_ok = in_data[15:0] == MARKER;
  assign head_kind = in_data[19:16];
  assign head_length = in_data[47:32];
  assign head_count = in_data[63:48];
  assign head_window = in_data[71:64];
  assign kind_known = (head_kind >= KIND_B_POINTERS) & (head_kind <= KIND_A_WINDOW);
  assign count_low = head_count[10:0];

  always_comb begin
    case (head_kind)
      KIND_B_POINTERS, KIND_A_POINTERS: count_ok = (head_count != 16'd0) & (head_count <= 16'd256);
      KIND_B_INDEXES, KIND_B_VALUES: count_ok = (head_count != 16'd0) & (head_count <= 16'd1024);
      default: count_ok = head_count <= 16'd512;
    endcase
  end

  assign eighths = 10'((count_low + 11'd7) >> 3);
  assign thirty_seconds = 10'((count_low + 11'd31) >> 5);
  assign halves = 10'((count_low + 11'd1) >> 1);

  always_comb begin
    case (head_kind)
      KIND_B_POINTERS, KIND_A_POINTERS: required_length = eighths;
      KIND_B_INDEXES: required_length = thirty_seconds;
      KIND_B_VALUES: required_length = halves;
      default: required_length = thirty_seconds + halves;
    endcase
  end

  assign length_ok = (head_length == {6'd0, required_length}) & ((head_length == 16'd0) == in_last);
  assign refuse = (valid_flags != 4'hf) | ({head_window, 2'b00} >= {1'b0, a_rows});

  always_comb begin
    arrival.errors = 8'd0;
    if (!marker_ok) begin
      arrival.errors[0] = 1'b1;
    end else if (!kind_known) begin
      arrival.errors[1] = 1'b1;
    end else if (!count_ok) begin
      arrival.errors[2] = 1'b1;
    end else if (!length_ok) begin
      arrival.errors[3] = 1'b1;
    end else if ((head_kind == KIND_A_WINDOW) & refuse) begin
      arrival.errors[6] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      arrival.clear_flags[i] = marker_ok & (head_kind == 4'(i + 1));
    end
    arrival.kind = head_kind[2:0];
    arrival.empty = head_length == 16'd0;
    arrival.last_beat = required_length - 10'd1;
    arrival.index_beats = thirty_seconds[4:0];
    arrival.count = count_low;
    arrival.window = head_window[WINDOW_BITS-1:0];
  end

  assign header = (skid_count != 2'd0) ? skid_header[skid_read] : arrival;
  assign header_errors = header.errors;
  assign header_error = header_errors != 8'd0;

  assign header_take = head_valid & !in_packet & !discarding;

  // PAYLOAD
  assign at_last_beat = beat == last_beat;
  assign early_last = head_last & !at_last_beat;
  assign missing_last = !head_last & at_last_beat;
  assign words_beat = (kind != KIND_B_VALUES[2:0]) & ((kind != KIND_A_WINDOW[2:0]) | (beat[4:0] < index_beats) & (beat[9:5] == 5'd0));
  assign item_accept = !item_valid | !item_words | (item_word == 3'd7);
  assign payload_take = head_valid & in_packet & item_accept;
  assign per_beat = ((kind == KIND_B_POINTERS[2:0]) | (kind == KIND_A_POINTERS[2:0])) ? 6'd8 : 6'd32;
  assign beat_entries = (entries_left < {5'd0, per_beat}) ? entries_left[5:0] : per_beat;
  assign item_push = (payload_take & !early_last & !missing_last & !bad) | (header_take & !header_error & header.empty);

  assign consume = (head_valid & discarding) | payload_take | header_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      discarding <= 1'b0;
    end else if (header_take) begin
      in_packet <= !header_error & !header.empty;
      discarding <= header_error & !head_last;
    end else if (payload_take) begin
      in_packet <= !head_last & !missing_last;
      discarding <= missing_last;
    end else if (head_valid & discarding & head_last) begin
      discarding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      kind <= header.kind;
      last_beat <= header.last_beat;
      beat <= 10'd0;
      value_beat <= 9'd0;
      index_beats <= header.index_beats;
      entries_left <= header.count;
      packet_count <= header.count[9:0];
      packet_window <= header.window;
    end else if (payload_take) begin
      beat <= beat + 10'd1;
      if (words_beat) begin
        entries_left <= entries_left - {5'd0, per_beat};
      end else begin
        value_beat <= value_beat + 9'd1;
      end
    end
  end

  // ITEM STAGE
  // The data register loads whenever the stage is free, so that its gate
  // does not wait for the header checks. Only item_valid qualifies it.
  assign item_load = head_valid & item_accept;

  sge_clock_gate u_item_gate (
    .clk(clk),
    .enable(item_load),
    .scan_en(scan_en),
    .gated_clk(item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_data <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_word <= 3'd0;
    end else if (item_push) begin
      item_valid <= 1'b1;
      item_word <= 3'd0;
    end else if (item_accept) begin
      item_valid <= 1'b0;
    end else begin
      item_word <= item_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (item_push) begin
      item_words <= payload_take & words_beat;
      item_end <= head_last;
      item_kind <= header_take ? header.kind : kind;
      item_a <= payload_take & !words_beat & (kind == KIND_A_WINDOW[2:0]);
      item_b <= payload_take & !words_beat & (kind == KIND_B_VALUES[2:0]);
      item_beat <= beat[4:0];
      item_entries <= beat_entries;
      item_value_beat <= value_beat;
      case (kind)
        KIND_B_POINTERS[2:0]: item_sel <= SEL_B_POINTERS;
        KIND_B_INDEXES[2:0]: item_sel <= SEL_B_INDEXES;
        KIND_A_POINTERS[2:0]: item_sel <= SEL_A_POINTERS;
        default: item_sel <= SEL_A_INDEXES;
      endcase
    end
  end

  // VALUE WRITES
  // Block 2m of a beat goes to the even macro and block 2m + 1 to the odd one.
  assign a_write = {2{item_valid & item_a}};
  assign b_write = {{2{item_valid & item_b & item_value_beat[0]}}, {2{item_valid & item_b & !item_value_beat[0]}}};
  assign value_address = item_a ? item_value_beat[7:0] : item_value_beat[8:1];

  assign value_data = item_data;

  // MERGE WRITES
  assign word = item_data[32*item_word +: 32];

  always_comb begin
    word_mask = 4'd0;
    if ((item_sel == SEL_B_POINTERS) | (item_sel == SEL_A_POINTERS)) begin
      word_mask[0] = {3'd0, item_word} < item_entries;
    end else begin
      for (int i = 0; i < 4; i++) begin
        word_mask[i] = {1'b0, item_word, 2'(i)} < item_entries;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= item_valid & item_words & !bad;
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid & item_words) begin
      wr_sel <= item_sel;
      wr_addr <= {item_beat, item_word};
      wr_data <= word;
    end
  end

  // CHECK STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= item_valid & (item_words | item_end);
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid) begin
      check_end <= item_end & (!item_words | (item_word == 3'd7));
      check_kind <= item_kind;
      check_sel <= item_sel;
      check_mask <= item_words ? word_mask : 4'd0;
      check_word <= word;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (check_sel == SEL_B_INDEXES) begin
        index_bad[i] = check_word[8*i+7];
      end else begin
        index_bad[i] = {1'b0, check_word[8*i +: 8]} >= b_rows;
      end
    end
  end

  assign pointer_end = {1'b0, check_word[15:0]} + {1'b0, check_word[31:16]};
  assign index_error = check_valid & ((check_sel == SEL_B_INDEXES) | (check_sel == SEL_A_INDEXES)) & ((check_mask & index_bad) != 4'd0);

  always_comb begin
    pointer_error = 1'b0;
    if (check_valid & check_mask[0]) begin
      if (check_sel == SEL_B_POINTERS) begin
        pointer_error = (check_word[31:16] > 16'd128) | (pointer_end > 17'd1024);
      end else if (check_sel == SEL_A_POINTERS) begin
        pointer_error = (check_word[31:16] > 16'd256) | (pointer_end > 17'd65535);
      end
    end
  end

  assign complete = check_valid & check_end & !bad & !index_error & !pointer_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad <= 1'b0;
    end else if (header_take) begin
      bad <= 1'b0;
    end else if (index_error | pointer_error) begin
      bad <= 1'b1;
    end
  end

  // FLAGS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_flags <= 4'd0;
      a_rows <= 9'd0;
      b_rows <= 9'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (header_take & header.clear_flags[i]) begin
          valid_flags[i] <= 1'b0;
        end else if (complete & (check_kind == 3'(i + 1))) begin
          valid_flags[i] <= 1'b1;
        end
      end
      if (complete & (check_kind == KIND_A_POINTERS[2:0])) begin
        a_rows <= packet_count[8:0];
      end
      if (complete & (check_kind == KIND_B_POINTERS[2:0])) begin
        b_rows <= packet_count[8:0];
      end
    end
  end

  assign window_load = complete & (check_kind == KIND_A_WINDOW[2:0]);
  assign window_number = packet_window;
  assign window_count = packet_count;

  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  a_header_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (header_take) |-> !item_valid & !check_valid);

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 8'd0;
    end else if (clear_errors) begin
      errors <= 8'd0;
    end else begin
      if (header_take) begin
        errors <= errors | header_errors;
      end
      if (payload_take & (early_last | missing_last)) begin
        errors[3] <= 1'b1;
      end
      if (index_error) begin
        errors[4] <= 1'b1;
      end
      if (pointer_error) begin
        errors[5] <= 1'b1;
      end
      if (window_refused) begin
        errors[7] <= 1'b1;
      end
    end
  end

endmodule
