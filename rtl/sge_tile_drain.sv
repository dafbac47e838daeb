// Drain command delay line and partial block reads.
module sge_tile_drain (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] tile_id,
  input  logic       command,
  input  logic [6:0] command_slot,
  output logic       read_valid,
  output logic [1:0] read_macro,
  output logic [5:0] read_address,
  output logic       take_valid,
  output logic [1:0] take_macro
);

  localparam int LINE = 6;

  logic [LINE:1] line_valid;
  logic [LINE:1][6:0] line_slot;
  logic low_read;
  logic [6:0] low_slot;
  logic high_read;
  logic [6:0] high_slot;

  // DELAY LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LINE-1:1], command};
    end
  end

  always_ff @(posedge clk) begin
    line_slot <= {line_slot[LINE-1:1], command_slot};
  end

  // Tile k waits 2 * (3 - k) cycles, so every tile's block reaches the top in the same time
  always_comb begin
    case (tile_id)
      2'd0: begin
        low_read = line_valid[6];
        low_slot = line_slot[6];
      end
      2'd1: begin
        low_read = line_valid[4];
        low_slot = line_slot[4];
      end
      2'd2: begin
        low_read = line_valid[2];
        low_slot = line_slot[2];
      end
      default: begin
        low_read = command;
        low_slot = command_slot;
      end
    endcase
  end

  // ROWS 2-3 ONE CYCLE LATER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_read <= 1'b0;
      take_valid <= 1'b0;
    end else begin
      high_read <= low_read;
      take_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_slot <= low_slot;
    take_macro <= read_macro;
  end

  assign read_valid = low_read || high_read;
  assign read_macro = {high_read ? high_slot[6] : low_slot[6], high_read};
  assign read_address = high_read ? high_slot[5:0] : low_slot[5:0];

  // Drain commands to one tile are at least two cycles apart
  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (!(low_read && high_read)));

endmodule
