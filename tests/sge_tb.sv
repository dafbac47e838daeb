`timescale 1ns/1ps

module sge_tb;

  localparam int DEPTH = 16384;
  localparam int MAX_WINDOWS = 64;
  localparam int GUARD_CYCLES = 24;             // stream ports closed after rst_n rises, at least
  localparam int GUARD_LIMIT = 32;              // and at most
  localparam int SNAPSHOT_AGE = 12;             // pclk cycles a core-side read may lag
  localparam int EVENT_SEEN = 3;                // pclk cycles until a core reset is seen on APB

  // The bench takes MACs a tile from +macs_per_tile because a netlist run has no RTL package.
  int macs_per_tile = 16;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_PAIRS = 12'h010;
  localparam logic [11:0] REG_COMPUTE = 12'h014;
  localparam logic [11:0] REG_BUSY = 12'h018;
  localparam logic [11:0] REG_WINDOWS = 12'h01C;
  localparam logic [11:0] REG_STALL0 = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5C6E0103;

  `include "sge_tb_harness.svh"

  // FAILURES
  string test_name = "";
  string case_name = "none";
  string cases_run = "";

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR in case %s: %s", $realtime, case_name, message);
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("CASES %s", cases_run);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CYCLE COUNT
  longint cycle = 0;
  bit judging = 1'b0;                          // set once the first reset has acted

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // VECTORS
  logic [263:0] out_mem [DEPTH];

  // INPUT STREAM
  int in_wait = 0;
  int in_idle_pct = 0;                         // chance of an idle cycle between beats
  int in_windows = 0;
  longint in_window_time [MAX_WINDOWS];

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (in_mem[in_ptr][257] && in_windows < MAX_WINDOWS) begin
          in_window_time[in_windows] = cycle;
          in_windows++;
        end
        in_ptr++;
        if (in_ptr < in_end) begin
          in_wait = int'(in_mem[in_ptr][263:260]);
        end
      end
      if (!(s_axis_tvalid && !s_axis_tready)) begin
        if (in_ptr < in_end && in_wait == 0 && $urandom_range(99) >= in_idle_pct) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= in_mem[in_ptr][255:0];
          s_axis_tlast <= in_mem[in_ptr][256];
        end else begin
          s_axis_tvalid <= 1'b0;
          if (in_wait > 0) begin
            in_wait--;
          end
        end
      end
    end
  end

  // OUTPUT STREAM
  int out_ptr = 0;
  int out_end = 0;
  int out_windows = 0;
  longint out_first_time [MAX_WINDOWS];
  longint out_last_time [MAX_WINDOWS];
  int out_class [MAX_WINDOWS];
  int ready_mode = 0;                          // 0 ready, 1 random, 2 long stalls
  int stall_left = 0;
  bit out_waiting = 1'b0;
  bit reset_hit = 1'b0;
  logic [255:0] held_data;
  logic held_last;

  always @(posedge clk) begin
    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= $urandom_range(99) < 45;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          m_axis_tready <= 1'b0;
        end else if ($urandom_range(999) < 4) begin
          stall_left = $urandom_range(900, 150);
          m_axis_tready <= 1'b0;
        end else begin
          m_axis_tready <= $urandom_range(99) < 85;
        end
      end
    endcase
  end

  always @(negedge rst_n) begin
    reset_hit = 1'b1;
  end

  always @(posedge clk) begin
    logic [263:0] expected;
    if (judging && rst_n && !reset_hit) begin

      // held beat rule
      if (out_waiting && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data
                          || m_axis_tlast !== held_last)) begin
        fail("m_axis beat changed or withdrawn before it was taken");
      end

      // compare with the model
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (out_ptr >= out_end) begin
          fail($sformatf("unexpected output beat %h last %b", m_axis_tdata, m_axis_tlast));
        end else begin
          expected = out_mem[out_ptr];
          if (m_axis_tdata !== expected[255:0] || m_axis_tlast !== expected[256]) begin
            fail($sformatf("output beat %0d: got %h last %b, expected %h last %b", out_ptr,
                           m_axis_tdata, m_axis_tlast, expected[255:0], expected[256]));
          end
          if (expected[257] && out_windows < MAX_WINDOWS) begin
            out_first_time[out_windows] = cycle;
            out_class[out_windows] = int'(expected[259:258]);
          end
          if (expected[260] && out_windows < MAX_WINDOWS) begin
            out_last_time[out_windows] = cycle;
            out_windows++;
          end
          out_ptr++;
        end
      end else if (judging && m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid is unknown");
      end
    end
    out_waiting = rst_n && m_axis_tvalid === 1'b1 && !m_axis_tready;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    reset_hit = !rst_n;
  end

  // PORTS CLOSED IN RESET
  // since_release counts the edges from the first one that sees rst_n high, starting at 1.
  int since_release = 0;
  bit ports_opened = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      since_release = 0;
    end else if (since_release < 1000) begin
      since_release++;
    end
    if (judging && since_release <= GUARD_CYCLES) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("stream port open %0d cycles after rst_n rose", since_release - 1));
      end
    end
    if (judging && since_release > GUARD_CYCLES && since_release <= GUARD_LIMIT + 1
        && s_axis_tready === 1'b1 && !ports_opened) begin
      $display("%t stream input open %0d cycles after rst_n rose", $realtime, since_release - 1);
    end
    ports_opened = since_release > GUARD_CYCLES && (ports_opened || s_axis_tready === 1'b1);
    if (judging && since_release == GUARD_LIMIT + 1 && !ports_opened) begin
      fail($sformatf("s_axis_tready still low %0d cycles after rst_n rose", GUARD_LIMIT));
    end
    if (judging && rst_n && since_release > GUARD_CYCLES) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
        fail("stream control output unknown");
      end
    end
  end

  always @(negedge rst_n) begin
    if (judging) begin
      #0.01;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail("stream port still open after rst_n fell");
      end
    end
  end

  // APB READS AND WRITES
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    bit done;
    int waited;
    @(posedge pclk);
    apb_access(1'b0, address, '0, data, slave_error, done, waited);
    if (!done || slave_error) begin
      fail($sformatf("read of %h: done %b pslverr %b", address, done, slave_error));
    end
    if (waited != 0) begin
      fail($sformatf("read of %h took %0d wait cycles", address, waited));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slave_error;
    bit done;
    int waited;
    @(posedge pclk);
    apb_access(1'b1, address, data, unused, slave_error, done, waited);
    if (!done || slave_error) begin
      fail($sformatf("write of %h: done %b pslverr %b", address, done, slave_error));
    end
    if (address != REG_CTRL && waited != 0) begin
      fail($sformatf("write of %h took %0d wait cycles", address, waited));
    end
  endtask

  // An unmapped address answers with pslverr and read data 0, without wait states.
  task automatic apb_unmapped(input bit write, input logic [11:0] address,
                              input logic [31:0] data);
    logic [31:0] value;
    bit slave_error;
    bit done;
    int waited;
    @(posedge pclk);
    apb_access(write, address, data, value, slave_error, done, waited);
    if (!done || !slave_error || waited != 0 || !write && value != 0) begin
      fail($sformatf("%s of unmapped %h: done %b pslverr %b data %h, %0d wait cycles",
                     write ? "write" : "read", address, done, slave_error, value, waited));
    end
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // CASES
  longint pairs_since_clear = 0;
  longint windows_since_clear = 0;
  longint balanced_pairs = 0;
  longint sparse_pairs = 0;

  task automatic load_case(input string name);
    case_name = name;
    cases_run = {cases_run, " ", name};
    $readmemh({"tests/cases/", name, ".in.hex"}, in_mem);
    $readmemh({"tests/cases/", name, ".out.hex"}, out_mem);
    $readmemh({"tests/cases/", name, ".info.hex"}, info);
    $display("%t CASE %s: %0d beats in, %0d beats out, %0d windows, %0d pairs", $realtime,
             name, info[0], info[1], info[3], info[4]);
  endtask

  // Starts the loaded case on both streams; the caller is inside a clk cycle.
  task automatic start_case();
    in_windows = 0;
    out_windows = 0;
    out_ptr = 0;
    out_end = int'(info[1]);
    in_ptr = 0;
    in_wait = int'(in_mem[0][263:260]);
    in_end = int'(info[0]);
    pairs_since_clear += info[4];
    windows_since_clear += info[3];
    balanced_pairs += info[5];
    sparse_pairs += info[6];
  endtask

  task automatic wait_case(input int limit);
    int waited = 0;
    while (in_ptr < in_end || out_ptr < out_end) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("case stalls: %0d of %0d beats in, %0d of %0d beats out", in_ptr, in_end,
                       out_ptr, out_end));
        return;
      end
    end

    // nothing more may come out
    clk_cycles(64);
  endtask

  function automatic int case_limit();
    return 20000 + 8 * int'(info[0] + info[1] + info[4]);
  endfunction

  task automatic abandon_case();
    in_end = in_ptr;
    out_end = out_ptr;
  endtask

  // Checks ERROR and STATUS against the case, then clears the errors.
  task automatic check_registers(input logic [31:0] expected_error);
    logic [31:0] value;
    pclk_cycles(SNAPSHOT_AGE + 2);
    apb_read(REG_ERROR, value);
    if (value != expected_error) begin
      fail($sformatf("ERROR %h, expected %h", value, expected_error));
    end
    apb_read(REG_STATUS, value);
    if (value[0] || value[10:8] != 3'b000) begin
      fail($sformatf("STATUS %h shows work after the case ended", value));
    end
    if (value[7:4] != info[7][3:0]) begin
      fail($sformatf("STATUS %h, expected valid flags %b", value, info[7][3:0]));
    end
    if (expected_error != 0) begin
      apb_write(REG_CTRL, 32'h3);
      pclk_cycles(SNAPSHOT_AGE + 2);
      apb_read(REG_ERROR, value);
      if (value != 0) begin
        fail($sformatf("ERROR %h after CLEAR_ERRORS", value));
      end
    end
  endtask

  task automatic check_counters(input longint cycles_since_clear);
    logic [31:0] pairs;
    logic [31:0] compute;
    logic [31:0] busy;
    logic [31:0] windows;
    logic [31:0] stall;
    pclk_cycles(SNAPSHOT_AGE + 2);
    apb_read(REG_PAIRS, pairs);
    apb_read(REG_COMPUTE, compute);
    apb_read(REG_BUSY, busy);
    apb_read(REG_WINDOWS, windows);
    if (pairs != pairs_since_clear[31:0]) begin
      fail($sformatf("PAIRS %0d, expected %0d", pairs, pairs_since_clear));
    end
    if (windows != windows_since_clear[31:0]) begin
      fail($sformatf("WINDOWS %0d, expected %0d", windows, windows_since_clear));
    end
    if (compute < pairs || busy < compute || longint'(busy) > cycles_since_clear) begin
      fail($sformatf("COMPUTE_CYCLES %0d and BUSY_CYCLES %0d do not fit %0d pairs in %0d cycles",
                     compute, busy, pairs, cycles_since_clear));
    end
    for (int tile = 0; tile < 4; tile++) begin
      apb_read(REG_STALL0 + 12'(4 * tile), stall);
      if (stall > compute) begin
        fail($sformatf("STALL%0d %0d over COMPUTE_CYCLES %0d", tile, stall, compute));
      end
    end
    $display("%t counters: pairs %0d compute %0d busy %0d windows %0d", $realtime, pairs,
             compute, busy, windows);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    @(posedge clk);
    start_case();
    wait_case(case_limit());
    check_registers(info[2]);
  endtask

  // RESETS
  task automatic first_reset();
    clk_cycles(4);
    judging = 1'b1;
    clk_cycles(20);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    pclk_cycles(SNAPSHOT_AGE + 2);
  endtask

  longint clear_cycle = 0;

  task automatic counters_cleared();
    pairs_since_clear = 0;
    windows_since_clear = 0;
    clear_cycle = cycle;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    real busy_pairs_per_cycle;
    real utilization;
    longint balanced_cycles = 0;
    longint sparse_cycles = 0;
    longint start;
    run_case("workload");
    check_counters(cycle - clear_cycle);
    if (out_windows != in_windows || out_windows != int'(info[3])) begin
      fail($sformatf("%0d windows in, %0d out", in_windows, out_windows));
    end
    for (int w = 0; w < out_windows; w++) begin
      start = in_window_time[w];
      if (w > 0 && out_last_time[w - 1] > start) begin
        start = out_last_time[w - 1];
      end
      $display("window %0d class %0d: timed from cycle %0d, first beat out %0d, last %0d", w,
               out_class[w], start, out_first_time[w], out_last_time[w]);
      if (out_class[w] == 1) begin
        balanced_cycles += out_first_time[w] - start;
      end else if (out_class[w] == 2) begin
        sparse_cycles += out_first_time[w] - start;
      end
    end
    if (balanced_cycles == 0 || sparse_cycles == 0) begin
      fail("workload windows were not timed");
      return;
    end
    busy_pairs_per_cycle = real'(balanced_pairs) / real'(balanced_cycles);
    utilization = 100.0 * real'(sparse_pairs * 64) / (4.0 * macs_per_tile * real'(sparse_cycles));
    $display("balanced windows: %0d pairs in %0d cycles", balanced_pairs, balanced_cycles);
    $display("sparse windows: %0d pairs in %0d cycles", sparse_pairs, sparse_cycles);
    $display("FIGURE busy_pairs_per_cycle %0.4f", busy_pairs_per_cycle);
    $display("FIGURE macs_per_tile %0d", macs_per_tile);
    $display("FIGURE utilization_pct %0.2f", utilization);
    $display("throughput against peak %0.4f", busy_pairs_per_cycle * 16.0 / macs_per_tile);
    if (busy_pairs_per_cycle > 1.02 * macs_per_tile / 16.0) begin
      fail($sformatf("%0.3f pairs a cycle is over the peak of %0d MACs a tile", busy_pairs_per_cycle,
                     macs_per_tile));
    end

    // The partitions' benches run only this test, so the cases that need exact tile idle
    // timing, index words that arrive late and a refused window run here too, after the
    // timed windows.
    run_case("dr2_last_pair");
    run_case("index_starve");
    run_case("discarded_window");
    check_counters(cycle - clear_cycle);
  endtask

  // TEST: CAPACITIES
  task automatic test_capacity();
    run_case("cap_rows");
    run_case("cap_columns");
    check_counters(cycle - clear_cycle);
  endtask

  // TEST: BACK-PRESSURE
  task automatic test_stalls();
    ready_mode = 1;
    in_idle_pct = 30;
    run_case("stalls");
    ready_mode = 2;
    in_idle_pct = 5;
    run_case("stalls");
    ready_mode = 0;
    in_idle_pct = 0;
    check_counters(cycle - clear_cycle);
  endtask

  // TEST: MALFORMED PACKETS
  string malformed_cases[] = '{"bad_load", "bad_marker", "bad_kind", "bad_count",
                               "bad_length_field", "bad_length_short", "bad_length_long",
                               "bad_index_b", "bad_index_a", "bad_pointer_b", "bad_pointer_a",
                               "bad_window_flag", "bad_window_number", "bad_window_fit",
                               "bad_reload"};

  task automatic test_malformed();
    logic [31:0] value;

    // register map
    apb_read(REG_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID %h", value));
    end
    apb_read(REG_CTRL, value);
    if (value != 32'h1) begin
      fail($sformatf("CTRL %h after reset", value));
    end
    apb_write(REG_ID, 32'hFFFF_FFFF);

    // ENABLE 0 in the unmapped write would stall the cases below if it reached CTRL
    apb_unmapped(1'b1, 12'h100, 32'hFFFF_FFFE);
    apb_unmapped(1'b0, 12'h100, '0);
    apb_read(REG_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID %h after a write", value));
    end

    foreach (malformed_cases[n]) begin
      run_case(malformed_cases[n]);
    end
    check_counters(cycle - clear_cycle);

    // CLEAR_COUNTERS, and the clear bits read back as 0
    apb_write(REG_CTRL, 32'h5);
    counters_cleared();
    apb_read(REG_CTRL, value);
    if (value != 32'h1) begin
      fail($sformatf("CTRL reads %h after a write of 5", value));
    end
    pclk_cycles(SNAPSHOT_AGE + 2);
    for (int offset = 'h10; offset <= 'h2C; offset += 4) begin
      apb_read(12'(offset), value);
      if (value != 0) begin
        fail($sformatf("counter at %h reads %0d after CLEAR_COUNTERS", offset, value));
      end
    end
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    run_case("dr1_one_slot");
    check_counters(cycle - clear_cycle);
  endtask


  // TEST: CORE RESET
  task automatic wait_until_in(input int beats);
    int waited = 0;
    while (in_ptr < beats) begin
      @(posedge clk);
      if (++waited > 50000) begin
        fail($sformatf("input never reached beat %0d", beats));
        return;
      end
    end
  endtask

  task automatic wait_until_out(input int beats);
    int waited = 0;
    while (out_ptr < beats) begin
      @(posedge clk);
      if (++waited > 50000) begin
        fail($sformatf("output never reached beat %0d", beats));
        return;
      end
    end
  endtask

  // Asserts rst_n between clk edges and drops what both streams had in flight.
  task automatic assert_core_reset(input real phase);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    abandon_case();
    counters_cleared();
  endtask

  // The next case is already started, so its first beat waits at release.
  task automatic release_core_reset();
    logic [31:0] value;
    #(period_ns * 0.5);
    rst_n = 1'b1;
    apb_read(REG_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID %h after core reset", value));
    end
    pclk_cycles(SNAPSHOT_AGE);
    apb_read(REG_STATUS, value);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit slave_error;
    bit done;
    int waited;

    // mid input packet, then the cut packet's payload at release
    load_case("reset_job");
    @(posedge clk);
    start_case();
    wait_until_in(200);
    assert_core_reset(0.3);
    clk_cycles(8);
    load_case("reset_stale");
    start_case();
    release_core_reset();
    wait_case(case_limit());
    check_registers(info[2]);
    run_case("reset_job");
    check_counters(cycle - clear_cycle);

    // mid output packet, with an error left from before
    ready_mode = 1;
    load_case("reset_stale");
    @(posedge clk);
    start_case();
    wait_case(case_limit());
    load_case("reset_job");
    @(posedge clk);
    start_case();
    wait_until_out(300);
    assert_core_reset(0.41);
    clk_cycles(3);
    start_case();
    release_core_reset();
    wait_case(case_limit());
    check_registers(32'h0);
    check_counters(cycle - clear_cycle);
    ready_mode = 0;

    // pairs in the tiles, with accesses while the core is in reset
    load_case("reset_job");
    @(posedge clk);
    start_case();
    while (in_windows < 1) begin
      @(posedge clk);
    end
    clk_cycles(40);
    if (out_ptr != 0) begin
      fail("window 0 drained before the reset could hit its pairs");
    end
    assert_core_reset(0.6);
    pclk_cycles(EVENT_SEEN);
    apb_access(1'b0, REG_STATUS, '0, value, slave_error, done, waited);
    if (!done || !slave_error) begin
      fail("STATUS read in core reset did not end with pslverr");
    end
    @(posedge pclk);
    apb_access(1'b0, REG_ID, '0, value, slave_error, done, waited);
    if (!done || slave_error || value != ID_VALUE) begin
      fail("ID read in core reset failed");
    end
    start_case();
    release_core_reset();
    wait_case(case_limit());
    check_registers(32'h0);
    check_counters(cycle - clear_cycle);

    // a 2 ns reset during a pending CTRL write, with ENABLE clear before it
    apb_write(REG_CTRL, 32'h0);
    fork
      begin
        @(posedge pclk);
        apb_access(1'b1, REG_CTRL, 32'h2, unused, slave_error, done, waited);
      end
      begin
        wait (apb_psel && apb_penable);
        #3.0;
        rst_n = 1'b0;
        counters_cleared();
        #2.0;
        rst_n = 1'b1;
      end
    join
    if (!done) begin
      fail("CTRL write hit by a short core reset never ended");
    end else if (!slave_error) begin
      fail("CTRL write hit by a short core reset ended OKAY");
    end
    pclk_cycles(SNAPSHOT_AGE);
    apb_read(REG_CTRL, value);
    if (value != 32'h1) begin
      fail($sformatf("CTRL reads %h after a core reset", value));
    end
    run_case("reset_job");
    check_counters(cycle - clear_cycle);
  endtask

  // TEST: APB RESET
  // Asserts presetn in the access phase, then makes the next access in the first cycle after release.
  task automatic apb_reset_during_access(input bit write, input logic [11:0] address,
                                         input logic [31:0] data, input bit next_write,
                                         input logic [11:0] next_address,
                                         input logic [31:0] next_data,
                                         output logic [31:0] next_read_data);
    logic [31:0] unused;
    bit slave_error;
    bit done;
    int waited;
    fork
      begin
        @(posedge pclk);
        apb_access(write, address, data, unused, slave_error, done, waited);
      end
      begin
        wait (apb_psel && apb_penable);
        #2.0;
        presetn = 1'b0;
      end
    join
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    pclk_cycles(3);
    presetn <= 1'b1;
    apb_access(next_write, next_address, next_data, next_read_data, slave_error, done, waited);
    if (!done || slave_error) begin
      fail($sformatf("first access after APB reset: done %b pslverr %b", done, slave_error));
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    bit slave_error;
    bit done;
    int waited;
    int found;
    int packet_end;

    // snapshot and a read in flight, job running
    load_case("reset_stale");
    @(posedge clk);
    start_case();
    wait_case(case_limit());
    ready_mode = 1;
    load_case("reset_job");
    @(posedge clk);
    start_case();
    wait_until_in(150);
    apb_reset_during_access(1'b0, REG_PAIRS, '0, 1'b1, REG_CTRL, 32'h1, value);
    apb_read(REG_CTRL, value);
    if (value != 32'h1) begin
      fail($sformatf("CTRL %h after APB reset", value));
    end
    found = 0;
    for (int attempt = 0; attempt < 30 && found == 0; attempt++) begin
      @(posedge pclk);
      apb_access(1'b0, REG_ERROR, '0, value, slave_error, done, waited);
      if (!done || waited != 0 || value != (slave_error ? 32'h0 : 32'h1)) begin
        fail($sformatf("ERROR %h pslverr %b after APB reset", value, slave_error));
      end
      found = done && !slave_error;
    end
    if (found == 0) begin
      fail("ERROR never showed the core's sticky bit after APB reset");
    end
    wait_case(case_limit());
    ready_mode = 0;
    check_registers(32'h1);
    check_counters(cycle - clear_cycle);

    // ENABLE cleared inside a packet
    load_case("reset_job");
    @(posedge clk);
    start_case();
    wait_until_in(100);
    packet_end = in_ptr;
    apb_write(REG_CTRL, 32'h0);
    $display("%t ENABLE cleared with input at beat %0d", $realtime, in_ptr);
    while (!in_mem[packet_end][256]) begin
      packet_end++;
    end
    wait_until_in(packet_end + 1);
    clk_cycles(300);
    if (in_ptr != packet_end + 1) begin
      fail($sformatf("input went on to beat %0d past the packet end %0d with ENABLE clear", in_ptr,
                     packet_end));
    end
    apb_write(REG_CTRL, 32'h1);
    wait_case(case_limit());
    check_registers(32'h0);

    // APB reset during a CTRL write must not send the default word
    apb_write(REG_CTRL, 32'h0);
    apb_reset_during_access(1'b1, REG_CTRL, 32'h2, 1'b0, REG_CTRL, '0, value);
    if (value != 32'h1) begin
      fail($sformatf("CTRL %h in the first read after APB reset", value));
    end
    load_case("reset_job");
    @(posedge clk);
    start_case();
    clk_cycles(1500);
    if (in_ptr != 0) begin
      fail($sformatf("input took %0d of %0d beats with ENABLE clear after an APB reset", in_ptr,
                     in_end));
    end
    apb_write(REG_CTRL, 32'h3);
    wait_case(case_limit());
    check_registers(32'h0);
    check_counters(cycle - clear_cycle);
  endtask

  // TEST: DESIGN REVIEW CASES
  // Compute cycles of the eight windows of row0_empty, measured on the RTL. Row 0 of each
  // window is empty, so an A index read for it would delay the first step of the other rows.
  // Change the figure only with a deliberate change of the merge's timing.
  localparam int ROW0_EMPTY_COMPUTE = 347;

  task automatic test_review();
    logic [31:0] value;
    run_case("dr1_one_slot");
    run_case("dr1_slots");
    run_case("dr2_empty_rows");
    run_case("dr4_rows");
    run_case("order");
    ready_mode = 1;
    run_case("jobs_back_to_back");
    ready_mode = 0;
    run_case("discarded_window");
    check_counters(cycle - clear_cycle);

    // exact compute time
    apb_write(REG_CTRL, 32'h5);
    counters_cleared();
    run_case("row0_empty");
    check_counters(cycle - clear_cycle);
    apb_read(REG_COMPUTE, value);
    if (value != ROW0_EMPTY_COMPUTE) begin
      fail($sformatf("COMPUTE_CYCLES %0d, expected %0d", value, ROW0_EMPTY_COMPUTE));
    end
  endtask

  // TEST: APB SNAPSHOT
  // edge_count counts the pclk edges from the one that releases presetn to the one that ends the
  // last access. A judged access that ends at or before refused_until must be refused, none may
  // be refused after refusal_limit, and none after one that passed. The first access after the
  // release may take wait states, so a snapshot read started in the first cycle must be refused
  // whenever it ends.
  localparam int SNAPSHOT_REGISTERS = 10;      // STATUS, ERROR and PAIRS to STALL3
  localparam int CORE_RESET_PCLK = 20;         // pclk cycles rst_n stays low after presetn rises
  localparam int ROUND_LENGTH = 13;
  int edge_count = 0;
  int refused_until = 0;
  int refusal_limit = 0;
  int judged_from = 0;
  int last_waited = 0;
  bit event_expected = 1'b0;
  bit copy_seen = 1'b0;
  bit first_access = 1'b0;
  logic [31:0] snapshot_before [SNAPSHOT_REGISTERS];
  logic [31:0] snapshot_now [SNAPSHOT_REGISTERS];

  function automatic logic [11:0] snapshot_address(input int index);
    return REG_STATUS + 12'(4 * (index % SNAPSHOT_REGISTERS));
  endfunction

  function automatic bit is_snapshot(input logic [11:0] address);
    return address >= REG_STATUS && address <= REG_STALL0 + 12'hC;
  endfunction

  // round under a core reset
  function automatic logic [12:0] core_reset_round(input int n);
    case (n % ROUND_LENGTH)
      0: return {1'b0, REG_STATUS};
      1: return {1'b0, REG_CTRL};
      2: return {1'b0, REG_ERROR};
      3: return {1'b0, REG_ID};
      4: return {1'b1, REG_PAIRS};
      default: return {1'b0, snapshot_address(n % ROUND_LENGTH - 3)};
    endcase
  endfunction

  // With core_event, CTRL and snapshot writes are judged too, from edge event_edge on.
  task automatic judge_from_release(input int refused_edge, input int limit_edge,
                                    input bit core_event, input int event_edge);
    edge_count = 0;
    refused_until = refused_edge;
    refusal_limit = limit_edge;
    event_expected = core_event;
    judged_from = event_edge;
    copy_seen = 1'b0;
    first_access = 1'b1;
  endtask

  // Releases presetn 2 ns before a pclk edge and returns at that edge. A release at the edge
  // itself is a race that simulators settle differently, and the checks count edges from here.
  task automatic release_presetn();
    @(posedge pclk);
    #8.0;
    presetn = 1'b1;
    @(posedge pclk);
  endtask

  // Pulses presetn between accesses and returns at the first edge after the release.
  task automatic pulse_presetn();
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    pclk_cycles(2);
    release_presetn();
    judge_from_release(0, SNAPSHOT_AGE, 1'b0, 0);
  endtask

  task automatic judged_access(input bit write, input logic [11:0] address,
                               input logic [31:0] data, output logic [31:0] read_data,
                               output bit slave_error);
    bit done;
    bit snapshot_read;
    bit may_wait;
    bit started_first;
    string kind;
    kind = write ? "write" : "read";
    may_wait = first_access || write && address == REG_CTRL;
    started_first = first_access && edge_count == 0 && !write && is_snapshot(address);
    apb_access(write, address, data, read_data, slave_error, done, last_waited);
    first_access = 1'b0;
    edge_count += 2 + last_waited;
    if (started_first && refused_until < edge_count) begin
      refused_until = edge_count;
    end
    if (!done) begin
      fail($sformatf("%s of %h did not end", kind, address));
      return;
    end
    if (last_waited != 0 && !may_wait) begin
      fail($sformatf("%s of %h took %0d wait cycles", kind, address, last_waited));
    end

    // accesses that never wait
    snapshot_read = !write && is_snapshot(address);
    if (address == REG_ID || !snapshot_read && !event_expected) begin
      if (slave_error || !write && address == REG_ID && read_data != ID_VALUE) begin
        fail($sformatf("%s of %h at edge %0d: pslverr %b data %h", kind, address, edge_count,
                       slave_error, read_data));
      end
      return;
    end

    // The core reset event may not be seen yet, so only a snapshot read is judged this early.
    if (!snapshot_read && edge_count < judged_from) begin
      return;
    end

    // refused before the copy only
    if (slave_error) begin
      if (copy_seen) begin
        fail($sformatf("%s of %h refused at edge %0d after an access passed", kind, address,
                       edge_count));
      end else if (edge_count > refusal_limit) begin
        fail($sformatf("%s of %h refused at edge %0d, limit %0d", kind, address, edge_count,
                       refusal_limit));
      end
      if (snapshot_read && read_data != 0) begin
        fail($sformatf("refused read of %h returned %h", address, read_data));
      end
    end else begin
      if (edge_count <= refused_until) begin
        fail($sformatf("%s of %h passed at edge %0d, before a copy was possible", kind, address,
                       edge_count));
      end
      copy_seen = 1'b1;
    end
  endtask

  task automatic read_until_copied(input int first, input bit rotate, output int index,
                                   output logic [31:0] value, output int refusals);
    bit slave_error;
    index = first % SNAPSHOT_REGISTERS;
    refusals = 0;
    forever begin
      judged_access(1'b0, snapshot_address(index), '0, value, slave_error);
      if (!slave_error || edge_count > refusal_limit) begin
        break;
      end
      refusals++;
      if (rotate) begin
        index = (index + 1) % SNAPSHOT_REGISTERS;
      end
    end
  endtask

  task automatic read_snapshot();
    for (int index = 0; index < SNAPSHOT_REGISTERS; index++) begin
      apb_read(snapshot_address(index), snapshot_now[index]);
    end
  endtask

  task automatic check_exact(input int index, input logic [31:0] value,
                             input logic [31:0] expected);
    if (value != expected) begin
      fail($sformatf("%h reads %h, expected %h", snapshot_address(index), value, expected));
    end
  endtask

  task automatic check_running(input int index, input logic [31:0] value,
                               input logic [31:0] previous);
    case (index)
      0: begin
        if (!value[0] || value[7:4] != 4'hF) begin
          fail($sformatf("STATUS %h while the job runs", value));
        end
      end
      1: begin
        if (value != previous) begin
          fail($sformatf("ERROR %h while the job runs, was %h", value, previous));
        end
      end
      default: begin
        if (value < previous) begin
          fail($sformatf("counter at %h went back from %0d to %0d", snapshot_address(index),
                         previous, value));
        end
      end
    endcase
    if (index == 2 && (value == 0 || value > pairs_since_clear)) begin
      fail($sformatf("PAIRS %0d while the job runs, %0d at most", value, pairs_since_clear));
    end
    if (index == 4 && (value == 0 || longint'(value) > cycle - clear_cycle)) begin
      fail($sformatf("BUSY_CYCLES %0d while the job runs, %0d at most", value,
                     cycle - clear_cycle));
    end
  endtask

  task automatic check_idle_snapshot();
    if (snapshot_now[0][0] || snapshot_now[0][7:4] != 4'hF || snapshot_now[1] != 32'h1
        || snapshot_now[2] == 0) begin
      fail($sformatf("idle state STATUS %h ERROR %h PAIRS %0d does not show a finished job",
                     snapshot_now[0], snapshot_now[1], snapshot_now[2]));
    end
  endtask

  // ERROR bit 0 set, core idle
  task automatic set_error_bit();
    load_case("reset_stale");
    @(posedge clk);
    start_case();
    wait_case(case_limit());
    pclk_cycles(SNAPSHOT_AGE + 2);
    read_snapshot();
    check_idle_snapshot();
    snapshot_before = snapshot_now;
  endtask

  // POWER-ON
  // Both resets fall together. With apb_first, presetn rises while the core is still in reset;
  // otherwise rst_n rises first.
  task automatic power_on(input bit apb_first);
    logic [31:0] value;
    bit slave_error;
    int index;
    int refusals;

    // resets together
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    abandon_case();
    counters_cleared();
    clk_cycles(20);

    // release order
    if (apb_first) begin
      case_name = "power_on_apb_first";
      release_presetn();
      judge_from_release(CORE_RESET_PCLK + 1, CORE_RESET_PCLK + SNAPSHOT_AGE, 1'b0, 0);
      fork
        begin
          judged_access(1'b0, REG_ID, '0, value, slave_error);
          read_until_copied(0, 1'b1, index, value, refusals);
        end
        begin
          pclk_cycles(CORE_RESET_PCLK);
          #2.0;
          rst_n = 1'b1;
        end
      join
    end else begin
      case_name = "power_on_core_first";
      #(period_ns * 0.5);
      rst_n = 1'b1;
      clk_cycles(40);
      release_presetn();
      judge_from_release(0, SNAPSHOT_AGE, 1'b0, 0);
      read_until_copied(0, 1'b1, index, value, refusals);
    end
    check_exact(index, value, 32'h0);
    $display("%t %s: %0d reads refused, %h passed at edge %0d", $realtime, case_name, refusals,
             snapshot_address(index), edge_count);

    // reset values
    read_snapshot();
    for (int k = 0; k < SNAPSHOT_REGISTERS; k++) begin
      check_exact(k, snapshot_now[k], 32'h0);
    end
    apb_read(REG_CTRL, value);
    if (value != 32'h1) begin
      fail($sformatf("CTRL %h after power-on", value));
    end
  endtask

  // APB RESET IN MID-JOB
  // The output stays closed during the pulses, so the job is busy draining throughout. Pulse k
  // starts reading k cycles after the release, and the last two move on through the registers.
  task automatic presetn_mid_job();
    logic [31:0] value;
    int index;
    int refusals;
    int tries = 0;
    load_case("reset_job");
    ready_mode = 2;
    stall_left = 1000000;
    @(posedge clk);
    start_case();
    wait_until_in(100);

    // busy with pairs
    do begin
      read_snapshot();
      tries++;
    end while (!(snapshot_now[0][0] && snapshot_now[2] != 0) && tries < 200);
    case_name = "presetn_mid_job";
    if (tries >= 200) begin
      fail("job never showed busy with pairs");
    end
    snapshot_before = snapshot_now;

    // four pulses
    for (int pulse = 0; pulse < 4; pulse++) begin
      pulse_presetn();
      pclk_cycles(pulse);
      edge_count += pulse;
      read_until_copied(pulse < 2 ? 0 : pulse - 1, pulse >= 2, index, value, refusals);
      check_running(index, value, snapshot_before[index]);
      $display("%t presetn in mid-job: %0d reads refused, %h passed at edge %0d with %h",
               $realtime, refusals, snapshot_address(index), edge_count, value);

      // the counters the core had
      read_snapshot();
      for (int k = 0; k < SNAPSHOT_REGISTERS; k++) begin
        check_running(k, snapshot_now[k], snapshot_before[k]);
      end
      $display("%t   then STATUS %h PAIRS %0d BUSY_CYCLES %0d, before %0d and %0d", $realtime,
               snapshot_now[0], snapshot_now[2], snapshot_now[4], snapshot_before[2],
               snapshot_before[4]);
      snapshot_before = snapshot_now;
    end

    // job to its end
    stall_left = 0;
    ready_mode = 0;
    wait_case(case_limit());
    check_registers(32'h1);
    check_counters(cycle - clear_cycle);
  endtask

  // IDLE CORE AFTER AN APB RESET
  task automatic first_accesses_idle();
    logic [31:0] identity;
    logic [31:0] value;
    bit slave_error;
    int index;
    int refusals;
    int latest = 0;

    // ID and CTRL first
    case_name = "id_after_presetn";
    pulse_presetn();
    judged_access(1'b0, REG_ID, '0, identity, slave_error);
    judged_access(1'b0, REG_CTRL, '0, value, slave_error);
    if (value != 32'h1) begin
      fail($sformatf("CTRL %h after APB reset", value));
    end
    read_until_copied(0, 1'b1, index, value, refusals);
    check_exact(index, value, snapshot_before[index]);
    $display("%t ID in the first cycle after presetn: %h, then %0d reads refused", $realtime,
             identity, refusals);

    // first-cycle snapshot reads
    case_name = "reads_after_presetn";
    for (int first = 0; first < SNAPSHOT_REGISTERS; first++) begin
      pulse_presetn();
      read_until_copied(first, 1'b1, index, value, refusals);
      check_exact(index, value, snapshot_before[index]);
      latest = edge_count > latest ? edge_count : latest;
    end
    $display("%t snapshot reads in the first cycle after presetn: refused, and passing by edge %0d",
             $realtime, latest);

    // A start one cycle late can be taken up by the wait states of the first access, so the
    // reads start one to six cycles after the release to meet the copy at different phases.
    case_name = "reads_across_copy";
    for (int delay = 1; delay <= 6; delay++) begin
      pulse_presetn();
      pclk_cycles(delay);
      edge_count += delay;
      read_until_copied(delay, 1'b1, index, value, refusals);
      check_exact(index, value, snapshot_before[index]);
      $display("%t reads from edge %0d after presetn: %0d refused, %h passed at edge %0d",
               $realtime, delay, refusals, snapshot_address(index), edge_count);
    end

    // first-cycle snapshot writes
    case_name = "writes_after_presetn";
    for (int first = 0; first < SNAPSHOT_REGISTERS; first++) begin
      pulse_presetn();
      judged_access(1'b1, snapshot_address(first), 32'h6, value, slave_error);
      if (first % 2 == 1) begin
        @(posedge pclk);
        edge_count++;
      end
      read_until_copied(first, 1'b1, index, value, refusals);
      check_exact(index, value, snapshot_before[index]);
    end
    read_snapshot();
    for (int k = 0; k < SNAPSHOT_REGISTERS; k++) begin
      check_exact(k, snapshot_now[k], snapshot_before[k]);
    end
    apb_read(REG_CTRL, value);
    if (value != 32'h1) begin
      fail($sformatf("CTRL %h after snapshot writes", value));
    end
    $display("%t snapshot writes in the first cycle after presetn: no error, no effect", $realtime);
  endtask

  // CTRL WRITE IN THE FIRST CYCLE
  // ENABLE 0 with CLEAR_COUNTERS: the counters clear and the next job waits for ENABLE.
  task automatic ctrl_write_after_presetn();
    logic [31:0] value;
    bit slave_error;
    case_name = "ctrl_write_after_presetn";
    pulse_presetn();
    judged_access(1'b1, REG_CTRL, 32'h4, value, slave_error);
    counters_cleared();
    $display("%t CTRL write in the first cycle after presetn: %0d wait cycles", $realtime,
             last_waited);
    apb_read(REG_CTRL, value);
    if (value != 32'h0) begin
      fail($sformatf("CTRL %h after a write of 4", value));
    end

    // counters cleared, rest kept
    pclk_cycles(SNAPSHOT_AGE + 2);
    read_snapshot();
    check_exact(0, snapshot_now[0], snapshot_before[0]);
    check_exact(1, snapshot_now[1], snapshot_before[1]);
    for (int k = 2; k < SNAPSHOT_REGISTERS; k++) begin
      check_exact(k, snapshot_now[k], 32'h0);
    end

    // job held until ENABLE
    load_case("reset_job");
    @(posedge clk);
    start_case();
    clk_cycles(1500);
    if (in_ptr != 0) begin
      fail($sformatf("input took %0d beats with ENABLE written 0 after presetn", in_ptr));
    end
    apb_write(REG_CTRL, 32'h1);
    wait_case(case_limit());
    check_registers(32'h1);
    check_counters(cycle - clear_cycle);
  endtask

  // CORE RESET WHILE THE COPY FLAG IS CLEAR
  // rst_n falls just after presetn rises and stays low for CORE_RESET_PCLK cycles. Accesses go
  // back to back through a round of every snapshot register, CTRL, ID and a write.
  task automatic core_reset_flag_clear();
    logic [31:0] value;
    logic [12:0] access;
    bit slave_error;
    int n = 0;
    int refusals = 0;
    case_name = "core_reset_flag_clear";
    pulse_presetn();
    judge_from_release(CORE_RESET_PCLK + 1, CORE_RESET_PCLK + SNAPSHOT_AGE, 1'b1, EVENT_SEEN + 1);
    fork

      // core reset pulse
      begin
        #0.5;
        rst_n = 1'b0;
        abandon_case();
        counters_cleared();
        pclk_cycles(CORE_RESET_PCLK);
        #2.0;
        rst_n = 1'b1;
      end

      // round of accesses
      begin
        while (!copy_seen && edge_count <= refusal_limit) begin
          access = core_reset_round(n);
          judged_access(access[12], access[11:0], 32'h6, value, slave_error);
          if (slave_error) begin
            refusals++;
          end else if (!access[12] && access[11:0] == REG_CTRL && value != 32'h1) begin
            fail($sformatf("CTRL %h after the core reset", value));
          end else if (!access[12] && is_snapshot(access[11:0]) && value != 0) begin
            fail($sformatf("%h reads %h after the core reset", access[11:0], value));
          end
          n++;
        end
      end
    join
    $display("%t core reset with the copy flag clear: %0d accesses refused, %h passed at edge %0d",
             $realtime, refusals, access[11:0], edge_count);

    // reset values
    read_snapshot();
    for (int k = 0; k < SNAPSHOT_REGISTERS; k++) begin
      check_exact(k, snapshot_now[k], 32'h0);
    end
    apb_read(REG_CTRL, value);
    if (value != 32'h1) begin
      fail($sformatf("CTRL %h after the core reset", value));
    end
  endtask

  task automatic test_apb_snapshot();
    power_on(1'b1);
    power_on(1'b0);
    load_case("reset_stale");
    @(posedge clk);
    start_case();
    wait_case(case_limit());
    presetn_mid_job();
    set_error_bit();
    first_accesses_idle();
    ctrl_write_after_presetn();
    set_error_bit();
    core_reset_flag_clear();
    run_case("dr1_one_slot");
    check_counters(cycle - clear_cycle);
  endtask

  `include "sge_tb_unmapped.svh"

  // WATCHDOG
  initial begin
    #400us;
    fail("watchdog");
    finish_run();
  end

  // RUNS
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("macs_per_tile=%d", macs_per_tile)) begin
    end
    $timeformat(-9, 1, " ns", 10);
    $display("TEST %s, clk period %0.3f ns, %0d MACs a tile", test_name, period_ns, macs_per_tile);
    first_reset();
    counters_cleared();
    case (test_name)
      "workload": test_workload();
      "capacity": test_capacity();
      "stalls": test_stalls();
      "malformed": test_malformed();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "review": test_review();
      "apb_snapshot": test_apb_snapshot();
      "apb_unmapped": test_apb_unmapped();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
