// Multiply-accumulate cell of the output-stationary array.
module sge_tile_pe (
  input  logic        array_clk,
  input  logic        hold_clk,
  input  logic        start,
  input  logic [7:0]  a_in,
  input  logic [7:0]  b_in,
  output logic [7:0]  a_out,
  output logic [7:0]  b_out,
  output logic [17:0] sum
);

  logic signed [7:0] a_value;
  logic signed [7:0] b_value;
  logic signed [15:0] product;
  logic [15:0] product_stage;
  logic [17:0] partial;
  logic [17:0] base;
  logic [17:0] total;

  // MULTIPLY
  always_ff @(posedge array_clk) begin
    a_out <= a_in;
    b_out <= b_in;
    product_stage <= product;
  end

  assign a_value = a_out;
  assign b_value = b_out;
  assign product = a_value * b_value;

  // ACCUMULATE, ONE CYCLE BEHIND THE MULTIPLY
  always_ff @(posedge array_clk) begin
    partial <= total;
  end

  assign base = start ? 18'd0 : partial;
  assign total = base + {{2{product_stage[15]}}, product_stage};

  // HOLDING REGISTER
  always_ff @(posedge hold_clk) begin
    sum <= total;
  end

endmodule
