`timescale 1ns/1ps

// MACRO WATCH
// A drained block leaves the tile with the same two halves even when its rows
// 2-3 macro is read a cycle early, so only the macros' own pins show a drain
// read in the wrong cycle. The watch is bound to the macro model rather than
// to a path inside the tile, because the model stays an instance when the
// design is flattened.
package sge_tile_tb_watch;
  int reads = 0;
  int writes = 0;
  logic [5:0] read_addresses [$];
endpackage

module sge_tile_tb_macro_watch (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [5:0] addr_in
);

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      sge_tile_tb_watch::writes++;
    end else if (ce_in === 1'b1) begin
      sge_tile_tb_watch::reads++;
      sge_tile_tb_watch::read_addresses.push_back(addr_in);
    end
  end

endmodule

bind fakeram7_64x256 sge_tile_tb_macro_watch u_watch (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in)
);

module sge_tile_tb;

  localparam int WINDOWS = 10;
  localparam longint EDGE_LIMIT = 40000;       // watchdog
  localparam int WAIT_LIMIT = 300;             // cycles for idle or for the last beat

  // CLOCK
  logic clk = 1'b0;
  real period_ns = 0.889;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic [1:0] tile_id = 2'd0;
  logic disp_in_valid = 1'b0;
  logic disp_in_op = 1'b0;
  logic [1:0] disp_in_tile = '0;
  logic [6:0] disp_in_slot = '0;
  logic disp_in_first = 1'b0;
  logic [127:0] disp_in_a = '0;
  logic [127:0] disp_in_b = '0;
  logic disp_out_valid;
  logic disp_out_op;
  logic [1:0] disp_out_tile;
  logic [6:0] disp_out_slot;
  logic disp_out_first;
  logic [127:0] disp_out_a;
  logic [127:0] disp_out_b;
  logic drain_in_valid = 1'b0;
  logic [255:0] drain_in_data = '0;
  logic drain_out_valid;
  logic [255:0] drain_out_data;
  logic [7:0] ret_in = '0;
  logic [7:0] ret_out;
  logic [1:0] scan_out;

  sge_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .disp_in_valid(disp_in_valid),
    .disp_in_op(disp_in_op),
    .disp_in_tile(disp_in_tile),
    .disp_in_slot(disp_in_slot),
    .disp_in_first(disp_in_first),
    .disp_in_a(disp_in_a),
    .disp_in_b(disp_in_b),
    .disp_out_valid(disp_out_valid),
    .disp_out_op(disp_out_op),
    .disp_out_tile(disp_out_tile),
    .disp_out_slot(disp_out_slot),
    .disp_out_first(disp_out_first),
    .disp_out_a(disp_out_a),
    .disp_out_b(disp_out_b),
    .drain_in_valid(drain_in_valid),
    .drain_in_data(drain_in_data),
    .drain_out_valid(drain_out_valid),
    .drain_out_data(drain_out_data),
    .ret_in(ret_in),
    .ret_out(ret_out)
  );

  // FAILURES
  int errors = 0;
  longint edge_count = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR at edge %0d, tile %0d: %s", $realtime, edge_count, tile_id, message);
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    if (edge_count > EDGE_LIMIT) begin
      fail("watchdog");
      finish_run();
    end
  end

  // REFERENCE
  // Partial blocks by slot, in the layout of the drain beats: rows 0-1, then rows 2-3
  logic [1:0][255:0] partial [128];

  function automatic logic [1:0][255:0] product(input logic [127:0] a, input logic [127:0] b);
    logic [1:0][255:0] block;
    logic signed [31:0] sum;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        sum = 0;
        for (int c = 0; c < 4; c++) begin
          sum += 32'(signed'(a[8*(4*i+c) +: 8])) * 32'(signed'(b[8*(4*c+j) +: 8]));
        end
        block[i/2][32*(4*(i%2)+j) +: 32] = sum;
      end
    end
    return block;
  endfunction

  function automatic logic [1:0][255:0] add_blocks(input logic [1:0][255:0] x, input logic [1:0][255:0] y);
    logic [1:0][255:0] block;
    for (int h = 0; h < 2; h++) begin
      for (int w = 0; w < 8; w++) begin
        block[h][32*w +: 32] = x[h][32*w +: 32] + y[h][32*w +: 32];
      end
    end
    return block;
  endfunction

  function automatic logic [127:0] random_block();
    logic [127:0] block;
    for (int e = 0; e < 16; e++) begin
      case ($urandom_range(9))
        0: block[8*e +: 8] = 8'h80;
        1: block[8*e +: 8] = 8'h7f;
        default: block[8*e +: 8] = 8'($urandom);
      endcase
    end
    return block;
  endfunction

  // EXPECTATIONS BY EDGE
  logic [255:0] beat_expect [longint];         // drain station after that edge
  bit own_beat [longint];                      // a half of this tile enters there
  int read_expect [longint];                   // drain read address at that edge

  // Inputs applied for the coming edge, kept for the pass-through checks
  logic sent_valid;
  logic [267:0] sent_command;
  logic [7:0] sent_return;

  // State seen at the ports
  int credits = 4;
  bit idle = 1'b0;
  bit watching = 1'b0;                         // no pair in the tile, so only drain reads may touch a macro
  int drain_beats = 0;
  int passed_beats = 0;
  int passed_commands = 0;
  int checked_reads = 0;

  // ONE CYCLE
  // Inputs are set in the low half of the clock, and the outputs of the next
  // edge are checked in the low half after it.
  task automatic cycle();
    sent_valid = disp_in_valid;
    sent_command = {disp_in_op, disp_in_tile, disp_in_slot, disp_in_first, disp_in_a, disp_in_b};
    sent_return = ret_in;
    if (drain_in_valid) begin
      beat_expect[edge_count + 1] = drain_in_data;
      passed_beats++;
    end

    @(negedge clk);
    check_edge();

    disp_in_valid = 1'b0;
    drain_in_valid = 1'b0;
    ret_in = '0;
  endtask

  task automatic check_edge();
    logic [7:0] own_bits;

    // Dispatch station
    if (disp_out_valid !== sent_valid) begin
      fail($sformatf("disp_out_valid is %b after a command valid of %b", disp_out_valid, sent_valid));
    end else if (sent_valid && {disp_out_op, disp_out_tile, disp_out_slot, disp_out_first, disp_out_a, disp_out_b} !== sent_command) begin
      fail("the dispatch station passes a command on changed");
    end else if (sent_valid) begin
      passed_commands++;
    end

    // Drain station
    if (beat_expect.exists(edge_count)) begin
      if (drain_out_valid !== 1'b1) begin
        fail("a drain beat is missing");
      end else if (drain_out_data !== beat_expect[edge_count]) begin
        fail($sformatf("drain beat %h, expected %h", drain_out_data, beat_expect[edge_count]));
      end
      beat_expect.delete(edge_count);
      own_beat.delete(edge_count);
    end else if (drain_out_valid !== 1'b0) begin
      fail("the drain station holds a beat that was not expected");
    end

    // Return station
    own_bits = 8'b0001_0001 << tile_id;
    if ((ret_out & ~own_bits) !== sent_return) begin
      fail($sformatf("ret_out is %b after ret_in %b", ret_out, sent_return));
    end
    if (ret_out[tile_id] === 1'b1) begin
      credits++;
      if (credits > 4) begin
        fail("a credit pulse with no pair in the tile");
      end
    end
    idle = ret_out[4 + tile_id] === 1'b1;

    // Macro reads
    if (watching) begin
      if (sge_tile_tb_watch::writes != 0) begin
        fail("a partial-tile macro is written while the tile holds no pair");
      end
      if (read_expect.exists(edge_count)) begin
        if (sge_tile_tb_watch::reads != 1 || sge_tile_tb_watch::read_addresses[0] != 6'(read_expect[edge_count])) begin
          fail($sformatf("%0d partial-tile macros are read at addresses %p, where the drain reads one at address %0d",
                         sge_tile_tb_watch::reads, sge_tile_tb_watch::read_addresses, read_expect[edge_count]));
        end
        checked_reads++;
        read_expect.delete(edge_count);
      end else if (sge_tile_tb_watch::reads != 0) begin
        fail($sformatf("%0d partial-tile macros are read at addresses %p, where no drain read is due",
                       sge_tile_tb_watch::reads, sge_tile_tb_watch::read_addresses));
      end
    end
    sge_tile_tb_watch::reads = 0;
    sge_tile_tb_watch::writes = 0;
    sge_tile_tb_watch::read_addresses.delete();
  endtask

  // TRAFFIC
  task automatic send(input logic op, input logic [1:0] tile, input logic [6:0] slot, input logic first,
                      input logic [127:0] a, input logic [127:0] b);
    disp_in_valid = 1'b1;
    disp_in_op = op;
    disp_in_tile = tile;
    disp_in_slot = slot;
    disp_in_first = first;
    disp_in_a = a;
    disp_in_b = b;
  endtask

  task automatic send_foreign();
    logic [1:0] other;
    other = 2'((int'(tile_id) + $urandom_range(1, 3)) % 4);
    send(1'($urandom), other, 7'($urandom), 1'($urandom), random_block(), random_block());
  endtask

  function automatic logic [7:0] east_bits();
    logic [7:0] bits = '0;
    for (int t = int'(tile_id) + 1; t < 4; t++) begin
      bits |= 8'b0001_0001 << t;
    end
    return bits;
  endfunction

  // Beats and return bits from the east, never in a cycle where the tile inserts a half
  task automatic east_traffic(input int percent);
    if ($urandom_range(99) < percent && !own_beat.exists(edge_count + 1)) begin
      drain_in_valid = 1'b1;
      drain_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    if ($urandom_range(99) < percent) begin
      ret_in = 8'($urandom) & east_bits();
    end
  endtask

  // A drain command reaches the station at edge s, reads rows 0-1 at
  // s + 1 + 2(3 - k) and rows 2-3 one edge later, and each half enters the
  // drain station one edge after its read.
  task automatic send_drain(input logic [6:0] slot);
    longint station_edge;
    longint read_edge;
    station_edge = edge_count + 1;
    read_edge = station_edge + 1 + 2 * (3 - int'(tile_id));
    send(1'b1, tile_id, slot, 1'b0, '0, '0);
    for (int half = 0; half < 2; half++) begin
      read_expect[read_edge + half] = int'(slot[5:0]);
      beat_expect[read_edge + half + 1] = partial[slot][half];
      own_beat[read_edge + half + 1] = 1'b1;
    end
    drain_beats += 2;
  endtask

  // ONE WINDOW
  task automatic run_window(input int window);
    logic [6:0] slots [$];
    logic [6:0] order [$];
    bit chosen [128];
    bit written [128];
    logic [6:0] slot;
    int pairs;
    int waited;
    bit credit_seen;

    // Slots in both macro pairs
    foreach (chosen[s]) begin
      chosen[s] = 1'b0;
    end
    slots.push_back(7'($urandom_range(0, 63)));
    slots.push_back(7'($urandom_range(64, 127)));
    chosen[slots[0]] = 1'b1;
    chosen[slots[1]] = 1'b1;
    repeat ($urandom_range(0, 8)) begin
      slot = 7'($urandom);
      if (!chosen[slot]) begin
        slots.push_back(slot);
        chosen[slot] = 1'b1;
      end
    end
    order = slots;
    repeat ($urandom_range(0, 2 * slots.size())) begin
      order.push_back(slots[$urandom_range(0, slots.size() - 1)]);
    end
    order.shuffle();
    pairs = order.size();
    foreach (written[s]) begin
      written[s] = 1'b0;
    end

    // Pairs, within the credits
    while (order.size() > 0) begin
      if (credits > 0 && $urandom_range(99) < 70) begin
        logic [127:0] a;
        logic [127:0] b;
        slot = order.pop_front();
        a = random_block();
        b = random_block();
        send(1'b0, tile_id, slot, !written[slot], a, b);
        partial[slot] = written[slot] ? add_blocks(partial[slot], product(a, b)) : product(a, b);
        written[slot] = 1'b1;
        credits--;
      end else if ($urandom_range(99) < 30) begin
        send_foreign();
      end
      east_traffic(25);
      cycle();
    end

    // Every credit back, then idle
    waited = 0;
    credit_seen = 1'b0;
    while (!(credit_seen && idle)) begin
      credit_seen = credits == 4;
      if ($urandom_range(99) < 30) begin
        send_foreign();
      end
      east_traffic(25);
      cycle();
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("window %0d: the tile does not become idle", window));
        return;
      end
    end

    // Drain commands at least two cycles apart, one slot sometimes twice
    watching = 1'b1;
    order = slots;
    if ($urandom_range(3) == 0) begin
      order.push_back(slots[0]);
    end
    order.shuffle();
    foreach (order[n]) begin
      send_drain(order[n]);
      east_traffic(30);
      cycle();
      repeat ($urandom_range(1, 3)) begin
        if ($urandom_range(99) < 30) begin
          send_foreign();
        end
        east_traffic(30);
        cycle();
      end
    end

    // Last beats
    waited = 0;
    while (beat_expect.size() > 0 || read_expect.size() > 0) begin
      east_traffic(30);
      cycle();
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("window %0d: %0d drain beats and %0d macro reads never came", window, beat_expect.size(), read_expect.size()));
        beat_expect.delete();
        own_beat.delete();
        read_expect.delete();
      end
    end
    watching = 1'b0;
    $display("window %0d: %0d pairs to %0d slots, %0d drain commands", window, pairs, slots.size(), order.size());
  endtask

  // TEST
  initial begin
    int tile = 0;
    int seed = 1;
    if ($value$plusargs("tile=%d", tile)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    tile_id = 2'(tile);

    // Reset, with the first outputs judged once it has acted
    repeat (10) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    sent_valid = 1'b0;
    sent_return = '0;
    @(negedge clk);
    check_edge();

    for (int window = 0; window < WINDOWS; window++) begin
      run_window(window);
      repeat ($urandom_range(0, 3)) begin
        cycle();
      end
    end

    $display("tile %0d: %0d drain beats and %0d drain reads checked, %0d beats and %0d commands passed on",
             tile_id, drain_beats, checked_reads, passed_beats, passed_commands);
    if (checked_reads != drain_beats) begin
      fail("not every drain read was checked");
    end
    finish_run();
  end

endmodule
