// Reset synchronizer: asserts at once, releases on the second edge.
module sge_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // The pin drives the reset directly in test mode, so scan can control it.
  // Otherwise the pin also gates the output, so that it falls in the same
  // simulation step as the pin, also where the pin falls at a clock edge.
  assign rst_out_n = scan_mode ? rst_in_n : stages[1] & rst_in_n;

endmodule
