// Read-add-write pipeline of the partial output blocks.
module sge_tile_accumulate (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  fetch,
  input  logic                  sums_valid,
  input  logic [6:0]            slot,
  input  logic                  first,
  input  logic [3:0][3:0][17:0] sums,
  input  logic [3:0][255:0]     ram_data,
  output logic                  read_valid,
  output logic                  read_pair,
  output logic [5:0]            read_address,
  output logic                  write_valid,
  output logic                  write_pair,
  output logic [5:0]            write_address,
  output logic [1:0][255:0]     write_data
);

  logic fetched;
  logic [6:0] stage_slot;
  logic stage_first;
  logic stored_clk;
  logic result_clk;
  logic [1:0][255:0] stored;
  logic [1:0][255:0] total;

  // READ
  assign read_valid = fetch && !first;
  assign read_pair = slot[6];
  assign read_address = slot[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      fetched <= read_valid;
      write_valid <= sums_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      stage_slot <= slot;
      stage_first <= first;
    end
  end

  // The macro output is registered before the adders, because its access time leaves no room for them
  sge_clock_gate u_stored_gate (
    .clk(clk),
    .enable(fetched),
    .scan_en(scan_en),
    .gated_clk(stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored[0] <= stage_slot[6] ? ram_data[2] : ram_data[0];
    stored[1] <= stage_slot[6] ? ram_data[3] : ram_data[1];
  end

  // ADD
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 4; c++) begin
        total[i/2][32*(4*(i%2)+c) +: 32] = (stage_first ? 32'd0 : stored[i/2][32*(4*(i%2)+c) +: 32]) + {{14{sums[i][c][17]}}, sums[i][c]};
      end
    end
  end

  // WRITE BACK
  sge_clock_gate u_result_gate (
    .clk(clk),
    .enable(sums_valid),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    write_data <= total;
    write_pair <= stage_slot[6];
    write_address <= stage_slot[5:0];
  end

endmodule
