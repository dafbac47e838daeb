// Window sequencer: load, compute, drain wait and drain of one window at a time.
module sge_window_ctrl
  import sge_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // EVENTS
  input  logic                   window_load,
  input  logic [WINDOW_BITS-1:0] load_number,
  input  logic [9:0]             load_count,
  input  logic [8:0]             load_rows,
  input  logic                   token_left,
  input  logic                   token_refused,
  input  logic                   quiet,
  input  logic                   drain_done,

  // MERGE
  output logic                   win_start,
  output logic [WINDOW_BITS-1:0] win_number,
  output logic [9:0]             win_count,
  output logic [8:0]             a_rows,

  // UNITS
  output logic                   window_pending,
  output logic                   window_refused,
  output logic                   computed,
  output logic                   drain_go,
  output logic                   map_clear,

  // STATUS AND COUNTERS
  output logic [3:0]             phase,           // draining, computing, loaded, busy
  output logic                   count_compute,
  output logic                   count_busy,
  output logic                   count_window
);

  logic loaded;
  logic computing;
  logic waiting;
  logic [WINDOW_BITS-1:0] next_number;
  logic [9:0] next_count;
  logic start;
  logic drain_start;
  logic draining;

  // A window may start in the cycle in which it loads or the previous drain ends.
  assign start = (loaded | window_load) & !computing & !waiting & (!draining | drain_done);
  assign drain_start = waiting & quiet;
  assign map_clear = draining & drain_done;
  assign window_refused = computing & token_left & token_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      computing <= 1'b0;
      waiting <= 1'b0;
      draining <= 1'b0;
      win_start <= 1'b0;
    end else begin
      win_start <= start;
      if (start) begin
        loaded <= 1'b0;
      end else if (window_load) begin
        loaded <= 1'b1;
      end
      if (start) begin
        computing <= 1'b1;
      end else if (token_left) begin
        computing <= 1'b0;
      end
      if (computing & token_left & !token_refused) begin
        waiting <= 1'b1;
      end else if (drain_start) begin
        waiting <= 1'b0;
      end
      if (drain_start) begin
        draining <= 1'b1;
      end else if (drain_done) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_load) begin
      next_number <= load_number;
      next_count <= load_count;
    end
    if (start) begin
      win_number <= loaded ? next_number : load_number;
      win_count <= loaded ? next_count : load_count;
      a_rows <= load_rows;
    end
  end

  assign window_pending = loaded | computing;
  assign computed = waiting | draining;
  assign drain_go = drain_start | draining;
  assign phase = {draining | waiting, computing, loaded, loaded | computing | waiting | draining};
  assign count_compute = computing;
  assign count_busy = phase[0];
  assign count_window = map_clear;

  // INVARIANTS
  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  a_load_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (!(window_load & loaded)));
  a_token_in_compute: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> (!(token_left & !computing)));

endmodule
