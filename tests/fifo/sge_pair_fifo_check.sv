`timescale 1ns/1ps

module sge_pair_fifo_check #(
  parameter int DEPTH = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic       push,
  input logic       pop,
  input logic [2:0] count
);

  // RESET SETTLING
  // Judge nothing until reset has been high for eight cycles, as the RTL's own
  // assertions do, so that a random power-up state ahead of the reset pipeline
  // is not taken for a fault.
  int high_cycles = 0;
  logic settled;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      high_cycles <= 0;
    end else if (high_cycles < 8) begin
      high_cycles <= high_cycles + 1;
    end
  end

  assign settled = high_cycles >= 8;

  // OCCUPANCY
  // A push into a full queue is a fault even with a pop in the same cycle,
  // because the pair would have needed a fifth credit.
  a_push_not_full: assert property (@(posedge clk) disable iff (!settled)
    !(push === 1'b1 && count >= 3'(DEPTH)))
    else $fatal(1, "push into a full pair FIFO (count %0d, pop %b)", $sampled(count), $sampled(pop));

  a_count_bound: assert property (@(posedge clk) disable iff (!settled)
    count <= 3'(DEPTH))
    else $fatal(1, "pair FIFO count %0d above its depth of %0d", $sampled(count), DEPTH);

  // Each new peak is printed, so a run's log shows how close the queue came to full
  int peak = 0;

  always @(posedge clk) begin
    if (settled && !$isunknown(count) && int'(count) > peak) begin
      peak <= int'(count);
      $display("%t pair FIFO %m: peak %0d of %0d", $realtime, count, DEPTH);
    end
  end

endmodule

bind sge_tile_pair_fifo sge_pair_fifo_check #(
  .DEPTH(DEPTH)
) u_fifo_check (
  .clk(clk),
  .rst_n(rst_n),
  .push(push),
  .pop(pop),
  .count(count)
);
