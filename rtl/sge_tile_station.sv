// Bus station register of a compute tile.
module sge_tile_station #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load_valid,
  input  logic [WIDTH-1:0] load_data,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic data_clk;

  sge_clock_gate u_data_gate (
    .clk(clk),
    .enable(load_valid),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= load_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    data <= load_data;
  end

endmodule
