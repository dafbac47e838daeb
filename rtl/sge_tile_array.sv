// Four-by-four systolic array with its operand feed and deskew stage.
module sge_tile_array (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  pair_ready,
  input  logic [127:0]          pair_a,
  input  logic [127:0]          pair_b,
  input  logic [6:0]            pair_slot,
  input  logic                  pair_first,
  output logic                  pop,
  output logic                  busy,
  output logic                  fetch,
  output logic                  sums_valid,
  output logic [6:0]            slot,
  output logic                  first,
  output logic [3:0][3:0][17:0] sums
);

  localparam int DIAGONALS = 7;
  localparam int STAGES = DIAGONALS + 1;

  logic feeding;
  logic [1:0] phase;
  logic [STAGES-1:0] diagonal_active;
  logic [STAGES-1:0] diagonal_start;
  logic [STAGES-1:0] diagonal_last;
  logic array_clk;
  logic [DIAGONALS-1:0] hold_clk;
  logic deskew_clk;
  logic [3:0][31:0] row_shift;
  logic [3:0][31:0] column_shift;
  logic [3:0][7:0] west;
  logic [3:0][7:0] north;
  // Operands leaving the east column and the south row go nowhere
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0][7:0] a_out;
  logic [3:0][3:0][7:0] b_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][3:0][17:0] held;
  logic [7:0] tag_feed;
  logic [7:0] tag_middle;

  // FEED CONTROL
  assign pop = pair_ready && (!feeding || phase == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      phase <= 2'd0;
    end else if (pop) begin
      feeding <= 1'b1;
      phase <= 2'd0;
    end else if (feeding) begin
      feeding <= phase != 2'd3;
      phase <= phase + 2'd1;
    end
  end

  // Diagonal n holds the PEs with i + j = n, which multiply step c of a pair at t0 + n + c and add it one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diagonal_active <= '0;
      diagonal_start <= '0;
      diagonal_last <= '0;
      sums_valid <= 1'b0;
    end else begin
      diagonal_active <= {diagonal_active[STAGES-2:0], feeding};
      diagonal_start <= {diagonal_start[STAGES-2:0], feeding && phase == 2'd0};
      diagonal_last <= {diagonal_last[STAGES-2:0], feeding && phase == 2'd3};
      sums_valid <= diagonal_last[STAGES-1];
    end
  end

  assign busy = feeding || diagonal_active != '0 || sums_valid;
  assign fetch = diagonal_last[6];

  // CLOCK GATES
  sge_clock_gate u_array_gate (
    .clk(clk),
    .enable(pop || feeding || diagonal_active[DIAGONALS-1:0] != '0),
    .scan_en(scan_en),
    .gated_clk(array_clk)
  );

  for (genvar n = 0; n < DIAGONALS; n++) begin : g_hold_gate
    sge_clock_gate u_hold_gate (
      .clk(clk),
      .enable(diagonal_last[n+1]),
      .scan_en(scan_en),
      .gated_clk(hold_clk[n])
    );
  end

  sge_clock_gate u_deskew_gate (
    .clk(clk),
    .enable(diagonal_last[5]),
    .scan_en(scan_en),
    .gated_clk(deskew_clk)
  );

  // OPERAND SHIFT REGISTERS
  always_ff @(posedge array_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pop) begin
        row_shift[i] <= pair_a[32*i +: 32];
        column_shift[i] <= {pair_b[8*(12+i) +: 8], pair_b[8*(8+i) +: 8], pair_b[8*(4+i) +: 8], pair_b[8*i +: 8]};
      end else begin
        row_shift[i] <= {8'd0, row_shift[i][31:8]};
        column_shift[i] <= {8'd0, column_shift[i][31:8]};
      end
    end
  end

  // INPUT SKEW
  for (genvar i = 0; i < 4; i++) begin : g_skew
    if (i == 0) begin : g_direct
      assign west[i] = row_shift[i][7:0];
      assign north[i] = column_shift[i][7:0];
    end else begin : g_delay
      logic [i-1:0][7:0] row_delay;
      logic [i-1:0][7:0] column_delay;

      always_ff @(posedge array_clk) begin
        row_delay[0] <= row_shift[i][7:0];
        column_delay[0] <= column_shift[i][7:0];
        for (int s = 1; s < i; s++) begin
          row_delay[s] <= row_delay[s-1];
          column_delay[s] <= column_delay[s-1];
        end
      end

      assign west[i] = row_delay[i-1];
      assign north[i] = column_delay[i-1];
    end
  end

  // PROCESSING ELEMENTS
  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      logic [7:0] a_in;
      logic [7:0] b_in;

      if (j == 0) begin : g_west_edge
        assign a_in = west[i];
      end else begin : g_west_neighbour
        assign a_in = a_out[i][j-1];
      end

      if (i == 0) begin : g_north_edge
        assign b_in = north[j];
      end else begin : g_north_neighbour
        assign b_in = b_out[i-1][j];
      end

      sge_tile_pe u_pe (
        .array_clk(array_clk),
        .hold_clk(hold_clk[i+j]),
        .start(diagonal_start[i+j+1]),
        .a_in(a_in),
        .b_in(b_in),
        .a_out(a_out[i][j]),
        .b_out(b_out[i][j]),
        .sum(held[i][j])
      );

      // Sums of the first three diagonals would be overwritten before the last one is done
      if (i + j <= 2) begin : g_deskew
        always_ff @(posedge deskew_clk) begin
          sums[i][j] <= held[i][j];
        end
      end else begin : g_direct
        assign sums[i][j] = held[i][j];
      end
    end
  end

  // PAIR TAG
  always_ff @(posedge clk) begin
    if (pop) begin
      tag_feed <= {pair_slot, pair_first};
    end
    if (diagonal_start[2]) begin
      tag_middle <= tag_feed;
    end
    if (diagonal_last[3]) begin
      {slot, first} <= tag_middle;
    end
  end

endmodule
