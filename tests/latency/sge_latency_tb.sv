`timescale 1ns/1ps
`define SGE_TB_IN_ORDER_FEED
`include "sge_latency_paths.svh"

module sge_latency_tb;

  localparam int DEPTH = 16384;

  `include "../sge_tb_harness.svh"

  // PROBES
  logic [5:0] value_enable;
  logic [5:0] value_write;
  logic [5:0][127:0] value_data;

  `define SGE_PROBE_VALUES(n, scope) \
    assign value_enable[n] = scope.enable; \
    assign value_write[n] = scope.write; \
    assign value_data[n] = scope.read_data;

  `SGE_PROBE_VALUES(0, `SGE_A_VALUES_0)
  `SGE_PROBE_VALUES(1, `SGE_A_VALUES_1)
  `SGE_PROBE_VALUES(2, `SGE_B_VALUES_0)
  `SGE_PROBE_VALUES(3, `SGE_B_VALUES_1)
  `SGE_PROBE_VALUES(4, `SGE_B_VALUES_2)
  `SGE_PROBE_VALUES(5, `SGE_B_VALUES_3)

  logic [3:0] station_valid;
  logic [3:0] station_op;
  logic [3:0][1:0] station_tile;
  logic [3:0][6:0] station_slot;
  logic [3:0][255:0] station_blocks;
  logic [3:0] drain_station_valid;
  logic [3:0][255:0] drain_station_data;
  logic [3:0][3:0] psum_enable;
  logic [3:0][3:0] psum_write;
  logic [3:0][3:0][5:0] psum_address;
  logic [3:0][3:0][255:0] psum_data;

  `define SGE_PROBE_PSUM(k, m, scope) \
    assign psum_enable[k][m] = scope.enable; \
    assign psum_write[k][m] = scope.write; \
    assign psum_address[k][m] = scope.address; \
    assign psum_data[k][m] = scope.read_data;

  `define SGE_PROBE_TILE(k, scope) \
    assign station_valid[k] = scope.disp_out_valid; \
    assign station_op[k] = scope.disp_out_op; \
    assign station_tile[k] = scope.disp_out_tile; \
    assign station_slot[k] = scope.disp_out_slot; \
    assign station_blocks[k] = {scope.disp_out_b, scope.disp_out_a}; \
    assign drain_station_valid[k] = scope.drain_out_valid; \
    assign drain_station_data[k] = scope.drain_out_data; \
    `SGE_PROBE_PSUM(k, 0, scope.`SGE_PSUM_0) \
    `SGE_PROBE_PSUM(k, 1, scope.`SGE_PSUM_1) \
    `SGE_PROBE_PSUM(k, 2, scope.`SGE_PSUM_2) \
    `SGE_PROBE_PSUM(k, 3, scope.`SGE_PSUM_3)

  `SGE_PROBE_TILE(0, `SGE_TILE_0)
  `SGE_PROBE_TILE(1, `SGE_TILE_1)
  `SGE_PROBE_TILE(2, `SGE_TILE_2)
  `SGE_PROBE_TILE(3, `SGE_TILE_3)

  // the top's dispatch register drives tile 0's input
  logic top_dispatch_valid;
  logic top_dispatch_op;
  logic [255:0] top_dispatch_blocks;
  logic top_drain_valid;
  logic [255:0] top_drain_data;

  assign top_dispatch_valid = `SGE_TILE_0.disp_in_valid;
  assign top_dispatch_op = `SGE_TILE_0.disp_in_op;
  assign top_dispatch_blocks = {`SGE_TILE_0.disp_in_b, `SGE_TILE_0.disp_in_a};
  assign top_drain_valid = `SGE_DRAIN_REGISTER.`SGE_DRAIN_REGISTER_VALID;
  assign top_drain_data = `SGE_DRAIN_REGISTER.`SGE_DRAIN_REGISTER_DATA;

  // FAILURES
  // Every check looks at the state after an edge, in the low half of the clock.
  longint edge_count = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR at edge %0d: %s", $realtime, edge_count, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
  end

  // DISPATCH LATENCY
  logic [255:0] expect_pair [longint];       // key: 5 * edge + place, place 4 is the top
  longint value_read_edge = -1;
  int a_macro;
  int b_macro;
  int pair_checks [5];

  function automatic longint place_key(input longint at_edge, input int place);
    return 5 * at_edge + place;
  endfunction

  task automatic check_pair(input longint at_edge, input int place, input logic valid,
                            input logic op, input logic [255:0] blocks, input string where);
    longint key = place_key(at_edge, place);
    if (expect_pair.exists(key)) begin
      if (valid !== 1'b1 || op !== 1'b0 || blocks !== expect_pair[key]) begin
        fail($sformatf("%s misses the pair of the value read at edge %0d", where,
                       at_edge - (place == 4 ? 1 : 2 + place)));
      end else begin
        pair_checks[place]++;
      end
      expect_pair.delete(key);
    end else if (valid === 1'b1 && op === 1'b0) begin
      fail($sformatf("%s holds a pair that no value read put there at the right edge", where));
    end
  endtask

  always @(negedge clk) begin
    logic [1:0] a_reads;
    logic [3:0] b_reads;
    if (checking) begin

      // operands of a read taken at this edge
      if (value_read_edge == edge_count) begin
        expect_pair[place_key(edge_count + 1, 4)] = {value_data[b_macro], value_data[a_macro]};
        for (int k = 0; k < 4; k++) begin
          expect_pair[place_key(edge_count + 2 + k, k)] = {value_data[b_macro], value_data[a_macro]};
        end
      end

      // a read about to be taken at the next edge
      a_reads = value_enable[1:0] & ~value_write[1:0];
      b_reads = value_enable[5:2] & ~value_write[5:2];
      if (a_reads != 0 || b_reads != 0) begin
        if ($countones(a_reads) != 1 || $countones(b_reads) != 1) begin
          fail($sformatf("value reads not in pairs: A %b B %b", a_reads, b_reads));
        end
        value_read_edge = edge_count + 1;
        a_macro = a_reads[1] ? 1 : 0;
        b_macro = 2 + (b_reads[3] ? 3 : b_reads[2] ? 2 : b_reads[1] ? 1 : 0);
      end

      check_pair(edge_count, 4, top_dispatch_valid, top_dispatch_op, top_dispatch_blocks,
                 "top dispatch register");
      for (int k = 0; k < 4; k++) begin
        check_pair(edge_count, k, station_valid[k], station_op[k], station_blocks[k],
                   $sformatf("tile %0d dispatch station", k));
      end
    end
  end

  // DRAIN LATENCY
  int expect_read_macro [longint];           // key: 4 * edge + tile
  int expect_read_half [longint];
  int expect_read_address [longint];
  logic [255:0] expect_drain [longint];      // key: 5 * edge + place, place 4 is the top
  int read_macro [4];
  int read_half [4];
  longint drain_read_edge [4] = '{-1, -1, -1, -1};
  int drain_checks [4][2];

  task automatic check_drain(input longint at_edge, input int place, input logic valid,
                             input logic [255:0] data, input bit strict, input string where);
    longint key = place_key(at_edge, place);
    if (expect_drain.exists(key)) begin
      if (valid !== 1'b1 || data !== expect_drain[key]) begin
        fail($sformatf("%s misses a drain beat", where));
      end
      expect_drain.delete(key);
    end else if (strict && valid === 1'b1) begin
      fail($sformatf("%s holds a drain beat that no read put there at the right edge", where));
    end
  endtask

  always @(negedge clk) begin
    int macro;
    longint read_edge;
    longint key;
    if (checking) begin
      for (int k = 0; k < 4; k++) begin

        // data of a drain read taken at this edge
        if (drain_read_edge[k] == edge_count) begin
          for (int place = k; place >= 0; place--) begin
            expect_drain[place_key(edge_count + 1 + k - place, place)] = psum_data[k][read_macro[k]];
          end
          expect_drain[place_key(edge_count + k + 2, 4)] = psum_data[k][read_macro[k]];
          drain_checks[k][read_half[k]]++;
        end

        // a drain command at this tile's station
        if (station_valid[k] === 1'b1 && station_op[k] === 1'b1 && station_tile[k] == 2'(k)) begin
          read_edge = edge_count + 1 + 2 * (3 - k);
          for (int half = 0; half < 2; half++) begin
            key = 4 * (read_edge + half) + k;
            expect_read_macro[key] = (station_slot[k] >= 64 ? 2 : 0) + half;
            expect_read_half[key] = half;
            expect_read_address[key] = station_slot[k] % 64;
          end
        end

        // the read it makes at the next edge
        key = 4 * (edge_count + 1) + k;
        if (expect_read_macro.exists(key)) begin
          macro = expect_read_macro[key];
          if (psum_enable[k][macro] !== 1'b1 || psum_write[k][macro] !== 1'b0
              || psum_address[k][macro] != 6'(expect_read_address[key])) begin
            fail($sformatf("tile %0d does not read partial-tile macro %0d at address %0d at edge %0d",
                           k, macro, expect_read_address[key], edge_count + 1));
          end else begin
            drain_read_edge[k] = edge_count + 1;
            read_macro[k] = macro;
            read_half[k] = expect_read_half[key];
          end
          expect_read_macro.delete(key);
          expect_read_half.delete(key);
          expect_read_address.delete(key);
        end
      end

      for (int k = 0; k < 4; k++) begin
        check_drain(edge_count, k, drain_station_valid[k], drain_station_data[k], 1'b1,
                    $sformatf("tile %0d drain station", k));
      end
      check_drain(edge_count, 4, top_drain_valid, top_drain_data, 1'b0, "top drain register");
    end
  end

  task automatic run_case(input string name);
    int waited = 0;
    $readmemh({"tests/cases/", name, ".in.hex"}, in_mem);
    $readmemh({"tests/cases/", name, ".info.hex"}, info);
    $display("CASE %s", name);
    @(posedge clk);
    out_count = 0;
    in_ptr = 0;
    in_end = int'(info[0]);
    while (out_count < int'(info[1]) || in_ptr < in_end) begin
      @(posedge clk);
      if (++waited > 200000) begin
        fail($sformatf("case %s stalls", name));
        return;
      end
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic finish_run();
    for (int k = 0; k < 4; k++) begin
      $display("tile %0d: %0d pairs at its station, %0d and %0d drain reads (rows 0-1, rows 2-3)", k,
               pair_checks[k], drain_checks[k][0], drain_checks[k][1]);
    end
    $display("top dispatch register: %0d pairs", pair_checks[4]);
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("%0d errors", errors);
      $display("LATENCY FAIL");
    end
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    repeat (20) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (40) @(posedge clk);
    checking = 1'b1;
    run_case("dr1_slots");
    run_case("dr4_rows");
    run_case("stalls");
    for (int k = 0; k < 4; k++) begin
      if (pair_checks[k] < 100 || drain_checks[k][0] < 20 || drain_checks[k][1] < 20) begin
        fail($sformatf("tile %0d was not exercised enough", k));
      end
    end
    finish_run();
  end

  initial begin
    #200us;
    fail("watchdog");
    finish_run();
  end

endmodule
