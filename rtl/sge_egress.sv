// Egress FIFO and the output stream register.
module sge_egress
  import sge_pkg::*;
#(
  parameter int DEPTH = 14
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 beat_valid,
  input  logic                 beat_last,
  input  logic [BEAT_BITS-1:0] beat_data,
  output logic                 release_beat,
  output logic                 out_valid,
  output logic                 out_last,
  output logic [BEAT_BITS-1:0] out_data,
  input  logic                 out_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][BEAT_BITS:0] entry;
  logic [DEPTH-1:0] entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] fill;
  logic [BEAT_BITS:0] head;
  logic pop;
  logic push;
  logic [COUNT_BITS-1:0] fill_pushed;
  logic load;
  logic bypass;
  logic out_clk;

  // FIFO
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    sge_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer == POINTER_BITS'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [BEAT_BITS:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {beat_last, beat_data};
    end

    assign entry[i] = stored;
  end

  // A beat passes straight to the output register when both are empty. The
  // choice rests on registers alone, so m_axis_tready reaches only the read side.
  assign bypass = (fill == '0) & !out_valid;
  assign push = beat_valid & !bypass;
  assign pop = (fill != '0) & (!out_valid | out_ready);
  assign load = pop | (bypass & beat_valid);
  assign release_beat = load;

  // The sink's ready selects between two finished counts at the last gate.
  assign fill_pushed = fill + COUNT_BITS'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= pop ? fill_pushed - 1'b1 : fill_pushed;
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {(BEAT_BITS + 1){read_pointer == POINTER_BITS'(i)}});
    end
  end

  // OUTPUT REGISTER
  sge_clock_gate u_out_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= bypass ? beat_data : head[BEAT_BITS-1:0];
  end

  // The port shows tlast in every cycle, so it is reset like the valid bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_last <= bypass ? beat_last : head[BEAT_BITS];
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // INVARIANTS
  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (!(push & (fill == COUNT_BITS'(DEPTH)))));

endmodule
