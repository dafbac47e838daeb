// Drain scheduler: row headers, drain commands, the header delay line and the drain register.
module sge_drain
  import sge_pkg::*;
#(
  parameter int EGRESS_DEPTH = 14
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // WINDOW
  input  logic                   computed,        // the window's pairs have all left
  input  logic                   drain_go,        // the drain may issue
  input  logic [WINDOW_BITS-1:0] window_number,
  input  logic [3:0][127:0]      written,
  output logic                   drain_done,

  // COMMANDS
  output logic                   drain_issue,
  output logic [1:0]             drain_tile,
  output logic [SLOT_BITS-1:0]   drain_slot,

  // DRAIN BUS FROM TILE 0
  input  logic                   drain_valid,
  input  logic [BEAT_BITS-1:0]   drain_data,

  // EGRESS
  input  logic                   release_beat,
  output logic                   beat_valid,
  output logic                   beat_last,
  output logic [BEAT_BITS-1:0]   beat_data
);

  // The tiles deliver the first half 10 edges after the dispatch register and the second half at 11.
  localparam int HEADER_DELAY = 10;
  localparam int LAST_DELAY = 11;
  localparam int ROOM_BITS = $clog2(EGRESS_DEPTH + 1);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    COUNT,
    TOTAL,
    HEADER,
    FIND,
    ISSUE,
    FINISH
  } state_t;

  state_t state;
  logic [1:0] row;
  logic [127:0] mask;
  logic [7:0] row_count;
  logic [7:0] left;
  logic [6:0] column;
  logic [7:0] population;
  logic [6:0] lowest;
  logic [63:0][1:0] pair_sum;
  logic [31:0][2:0] quad_sum;
  logic [15:0][3:0] octet_sum;
  logic [7:0][4:0] group_sum;
  logic [3:0][5:0] block_sum;
  logic [1:0][6:0] half_sum;
  logic [3:0][5:0] block_count;
  logic [63:0] pair_any;
  logic [31:0] quad_any;
  logic [15:0] octet_any;
  logic [7:0] group_any;
  logic [3:0] block_any;
  logic half_any;
  logic [63:0] pair_index;
  logic [31:0][1:0] quad_index;
  logic [15:0][2:0] octet_index;
  logic [7:0][3:0] group_index;
  logic [3:0][4:0] block_index;
  logic [1:0][5:0] half_index;
  logic [ROOM_BITS-1:0] reserved;
  logic [4:0] outstanding;
  logic header_issue;
  logic command_issue;
  logic command_last;
  logic [1:0] beats;
  logic [ROOM_BITS-1:0] reserved_added;

  logic [HEADER_DELAY-1:0] header_valid;
  logic [HEADER_DELAY-1:0][1:0] header_row;
  logic [HEADER_DELAY-1:0][7:0] header_count;
  logic [LAST_DELAY-1:0] last_line;
  logic [BEAT_BITS-1:0] header_beat;
  logic [1:0] arriving_row;
  logic [7:0] arriving_count;
  logic load;
  logic arrival;
  logic direct;
  logic [1:0] delayed_beats;
  logic beat_clk;

  // ROW SCAN
  // Both reductions are trees, seven levels deep. The count is registered
  // after five levels to keep each cycle short.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      pair_sum[i] = {1'b0, mask[2*i]} + {1'b0, mask[2*i+1]};
      pair_any[i] = mask[2*i] | mask[2*i+1];
      pair_index[i] = !mask[2*i];
    end
    for (int i = 0; i < 32; i++) begin
      quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
      quad_any[i] = pair_any[2*i] | pair_any[2*i+1];
      quad_index[i] = pair_any[2*i] ? {1'b0, pair_index[2*i]} : {1'b1, pair_index[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      octet_sum[i] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i+1]};
      octet_any[i] = quad_any[2*i] | quad_any[2*i+1];
      octet_index[i] = quad_any[2*i] ? {1'b0, quad_index[2*i]} : {1'b1, quad_index[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      group_sum[i] = {1'b0, octet_sum[2*i]} + {1'b0, octet_sum[2*i+1]};
      group_any[i] = octet_any[2*i] | octet_any[2*i+1];
      group_index[i] = octet_any[2*i] ? {1'b0, octet_index[2*i]} : {1'b1, octet_index[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      block_sum[i] = {1'b0, group_sum[2*i]} + {1'b0, group_sum[2*i+1]};
      block_any[i] = group_any[2*i] | group_any[2*i+1];
      block_index[i] = group_any[2*i] ? {1'b0, group_index[2*i]} : {1'b1, group_index[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      half_sum[i] = {1'b0, block_count[2*i]} + {1'b0, block_count[2*i+1]};
      half_index[i] = block_any[2*i] ? {1'b0, block_index[2*i]} : {1'b1, block_index[2*i+1]};
    end
    half_any = block_any[0] | block_any[1];
    population = {1'b0, half_sum[0]} + {1'b0, half_sum[1]};
    lowest = half_any ? {1'b0, half_index[0]} : {1'b1, half_index[1]};
  end

  // SCHEDULER
  assign header_issue = (state == HEADER) & drain_go & ({1'b0, reserved} < (ROOM_BITS + 1)'(EGRESS_DEPTH));
  assign command_issue = (state == ISSUE) & ({1'b0, reserved} + (ROOM_BITS + 1)'(2) <= (ROOM_BITS + 1)'(EGRESS_DEPTH));
  assign command_last = left == 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      row <= 2'd0;
    end else begin
      case (state)
        // The first row is prepared while the tiles finish, since the map no longer changes.
        IDLE: begin
          if (computed) begin
            state <= PREPARE;
            row <= 2'd0;
          end
        end
        PREPARE: state <= COUNT;
        COUNT: state <= TOTAL;
        TOTAL: state <= HEADER;
        HEADER: begin
          if (header_issue) begin
            if (row_count != 8'd0) begin
              state <= FIND;
            end else if (row == 2'd3) begin
              state <= FINISH;
            end else begin
              state <= PREPARE;
              row <= row + 2'd1;
            end
          end
        end
        FIND: state <= ISSUE;
        ISSUE: begin
          if (command_issue) begin
            if (!command_last) begin
              state <= FIND;
            end else if (row == 2'd3) begin
              state <= FINISH;
            end else begin
              state <= PREPARE;
              row <= row + 2'd1;
            end
          end
        end
        FINISH: begin
          if (outstanding == 5'd0) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign drain_done = (state == FINISH) & (outstanding == 5'd0);

  always_ff @(posedge clk) begin
    case (state)
      PREPARE: mask <= written[row];
      COUNT: block_count <= block_sum;
      TOTAL: begin
        row_count <= population;
        left <= population;
      end
      FIND: column <= lowest;
      ISSUE: begin
        if (command_issue) begin
          mask[column] <= 1'b0;
          left <= left - 8'd1;
        end
      end
      default: ;
    endcase
  end

  assign drain_issue = command_issue;
  assign drain_tile = column[1:0];
  assign drain_slot = {row, column[6:2]};

  // EGRESS ROOM
  // Every beat holds a place from its issue until it leaves the egress FIFO.
  assign beats = command_issue ? 2'd2 : {1'b0, header_issue};
  assign delayed_beats = command_issue ? 2'd2 : {1'b0, header_issue & !direct};
  assign reserved_added = reserved + ROOM_BITS'(beats);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      outstanding <= 5'd0;
    end else begin
      reserved <= release_beat ? reserved_added - 1'b1 : reserved_added;
      outstanding <= outstanding + {3'd0, delayed_beats} - {4'd0, arrival};
    end
  end

  // HEADER DELAY LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= '0;
      last_line <= '0;
    end else begin
      header_valid <= {header_valid[HEADER_DELAY-2:0], header_issue & !direct};
      last_line <= {last_line[LAST_DELAY-2:0], command_issue & command_last};
    end
  end

  always_ff @(posedge clk) begin
    header_row <= {header_row[HEADER_DELAY-2:0], row};
    header_count <= {header_count[HEADER_DELAY-2:0], row_count};
  end

  // A header goes straight to the drain register when no beat is on its way,
  // since nothing can then arrive ahead of it. This saves the delay line at
  // the start of every drain.
  assign direct = header_issue & (outstanding == 5'd0);
  assign arriving_row = (outstanding == 5'd0) ? row : header_row[HEADER_DELAY-1];
  assign arriving_count = (outstanding == 5'd0) ? row_count : header_count[HEADER_DELAY-1];

  always_comb begin
    header_beat = '0;
    header_beat[15:0] = MARKER;
    header_beat[19:16] = KIND_C_ROW;
    header_beat[47:32] = {7'd0, arriving_count, 1'b0};
    header_beat[63:48] = {8'd0, arriving_count};
    header_beat[71:64] = {window_number, arriving_row};
    header_beat[255:128] = written[arriving_row];
  end

  // DRAIN REGISTER
  assign arrival = drain_valid | header_valid[HEADER_DELAY-1];
  assign load = arrival | direct;

  sge_clock_gate u_beat_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= drain_valid ? drain_data : header_beat;
    beat_last <= drain_valid ? last_line[LAST_DELAY-1] : (arriving_count == 8'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= load;
    end
  end

  // INVARIANTS
  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  a_one_driver: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (!(drain_valid & header_valid[HEADER_DELAY-1]) & !(direct & arrival)));
  a_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (reserved <= ROOM_BITS'(EGRESS_DEPTH)));

endmodule
