// Smallest A block-column index over the active window rows.
module sge_merge_min (
  input  logic [3:0]      active,
  input  logic [3:0][7:0] index,
  output logic [3:0]      mask,
  output logic [7:0]      minimum
);

  // ROWS AT THE MINIMUM
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      mask[r] = active[r];
      for (int j = 0; j < 4; j++) begin
        if (j != r && active[j] && index[j] < index[r]) begin
          mask[r] = 1'b0;
        end
      end
    end
  end

  // MINIMUM
  // Every masked row holds the same index, so an OR selects it.
  always_comb begin
    minimum = '0;
    for (int r = 0; r < 4; r++) begin
      minimum = minimum | (index[r] & {8{mask[r]}});
    end
  end

endmodule
