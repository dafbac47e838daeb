`timescale 1ns/1ps
`define SGE_TB_IN_ORDER_FEED

module sge_clear_tb;

  localparam int DEPTH = 16384;
  localparam int SNAPSHOT_AGE = 12;             // pclk cycles a core-side read may lag
  localparam int COUNTERS = 8;                  // PAIRS to STALL3
  localparam int JOB_LIMIT = 100000;            // clk cycles before a job counts as hung
  localparam string JOB = "reset_job";

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_PAIRS = 12'h010;

  `include "../sge_tb_harness.svh"

  // FAILURES
  string step = "reset";

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR in %s: %s", $realtime, step, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CYCLE COUNT
  longint cycle_count = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // OUTPUT STREAM
  logic [263:0] out_mem [DEPTH];
  int out_ptr = 0;
  int out_end = 0;
  bit hold_output = 1'b0;
  bit judging = 1'b0;

  always @(posedge clk) begin
    m_axis_tready <= !hold_output;
  end

  always @(posedge clk) begin
    if (judging && rst_n) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (out_ptr >= out_end) begin
          fail($sformatf("unexpected output beat %h", m_axis_tdata));
        end else if (m_axis_tdata !== out_mem[out_ptr][255:0]
                     || m_axis_tlast !== out_mem[out_ptr][256]) begin
          fail($sformatf("output beat %0d: got %h last %b, expected %h last %b", out_ptr,
                         m_axis_tdata, m_axis_tlast, out_mem[out_ptr][255:0],
                         out_mem[out_ptr][256]));
        end
        out_ptr++;
      end else if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid is unknown");
      end
    end
  end

  // APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    bit done;
    int waited;
    @(posedge pclk);
    apb_access(1'b0, address, '0, data, slave_error, done, waited);
    if (!done || slave_error) begin
      fail($sformatf("read of %h: done %b pslverr %b", address, done, slave_error));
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
  endtask

  typedef logic [31:0] counter_set_t [COUNTERS];
  string counter_names [COUNTERS] = '{"PAIRS", "COMPUTE_CYCLES", "BUSY_CYCLES", "WINDOWS",
                                      "STALL0", "STALL1", "STALL2", "STALL3"};

  // Reads the counters once the snapshot has caught up.
  task automatic read_counters(output counter_set_t values);
    repeat (SNAPSHOT_AGE + 2) @(posedge pclk);
    for (int k = 0; k < COUNTERS; k++) begin
      apb_read(REG_PAIRS + 12'(4 * k), values[k]);
    end
  endtask

  task automatic show_counters(input string label, input counter_set_t values);
    string line = "";
    for (int k = 0; k < COUNTERS; k++) begin
      line = {line, $sformatf(" %s %0d", counter_names[k], values[k])};
    end
    $display("%t %s:%s", $realtime, label, line);
  endtask

  task automatic expect_counter(input int k, input logic [31:0] value,
                                input logic [31:0] expected);
    if (value !== expected) begin
      fail($sformatf("%s reads %0d, expected %0d", counter_names[k], value, expected));
    end
  endtask

  task automatic expect_idle(input logic [31:0] expected_status);
    logic [31:0] value;
    apb_read(REG_STATUS, value);
    if (value !== expected_status) begin
      fail($sformatf("STATUS %h, expected %h", value, expected_status));
    end
    apb_read(REG_ERROR, value);
    if (value !== 32'h0) begin
      fail($sformatf("ERROR %h, expected 0", value));
    end
  endtask

  // JOBS
  task automatic start_job();
    $readmemh({"tests/cases/", JOB, ".in.hex"}, in_mem);
    $readmemh({"tests/cases/", JOB, ".out.hex"}, out_mem);
    $readmemh({"tests/cases/", JOB, ".info.hex"}, info);
    @(posedge clk);
    out_ptr = 0;
    out_end = int'(info[1]);
    in_ptr = 0;
    in_end = int'(info[0]);
  endtask

  task automatic wait_job();
    int waited = 0;
    while (in_ptr < in_end || out_ptr < out_end) begin
      @(posedge clk);
      if (++waited > JOB_LIMIT) begin
        fail($sformatf("job stalls: %0d of %0d beats in, %0d of %0d beats out", in_ptr, in_end,
                       out_ptr, out_end));
        finish_run();
      end
    end
    repeat (64) @(posedge clk);
  endtask

  // Polls the snapshot until a window computes and PAIRS has passed the given count.
  task automatic wait_computing(input logic [31:0] pairs_before);
    logic [31:0] status;
    logic [31:0] pairs;
    for (int tries = 0; tries < 400; tries++) begin
      apb_read(REG_STATUS, status);
      apb_read(REG_PAIRS, pairs);
      if (status[9] && pairs > pairs_before) begin
        $display("%t window computing: STATUS %h PAIRS %0d, %0d of %0d beats out", $realtime,
                 status, pairs, out_ptr, out_end);
        return;
      end
    end
    fail("no window was seen computing");
    finish_run();
  endtask

  `include "sge_tb_rules.svh"

  // RUN
  counter_set_t reference;
  counter_set_t at_rest;
  counter_set_t after;
  counter_set_t middle;
  logic [31:0] value;
  longint clear_time;

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // power-on reset
    repeat (24) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    repeat (SNAPSHOT_AGE + 2) @(posedge pclk);
    judging = 1'b1;

    // REFERENCE JOB
    // Every counter must be non-zero here, or its clear would go untested.
    step = "reference job";
    start_job();
    wait_job();
    read_counters(reference);
    show_counters("reference", reference);
    for (int k = 0; k < COUNTERS; k++) begin
      if (reference[k] == 0) begin
        fail($sformatf("%s did not count in the reference job", counter_names[k]));
      end
    end

    // CORE RESET IN A WINDOW
    // rst_n alone, with the counters at one job and a part and a window computing.
    step = "core reset in a window";
    start_job();
    wait_computing(reference[0]);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    in_end = in_ptr;
    out_end = out_ptr;
    repeat (20) @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    read_counters(after);
    show_counters("after the core reset", after);
    for (int k = 0; k < COUNTERS; k++) begin
      expect_counter(k, after[k], 32'h0);
    end
    expect_idle(32'h0);
    apb_read(REG_CTRL, value);
    if (value !== 32'h1) begin
      fail($sformatf("CTRL %h after the core reset", value));
    end

    // the same job from the reset counts exactly as the reference
    step = "job after the core reset";
    start_job();
    wait_job();
    read_counters(after);
    show_counters("job after the core reset", after);
    for (int k = 0; k < COUNTERS; k++) begin
      expect_counter(k, after[k], reference[k]);
    end
    expect_idle(32'h000000F0);

    // CLEAR WHILE THE OUTPUT IS HELD
    // The held drain keeps BUSY_CYCLES counting while the others stand still at the clear.
    step = "clear with the output held";
    hold_output = 1'b1;
    start_job();
    for (int tries = 0; tries < 100; tries++) begin
      read_counters(at_rest);
      read_counters(middle);
      if (in_ptr == in_end && middle[0] == at_rest[0] && middle[0] > reference[0]) begin
        break;
      end
    end
    show_counters("held, before the clear", middle);
    if (!(in_ptr == in_end && middle[0] == at_rest[0] && middle[0] > reference[0])) begin
      fail("the held job never came to rest");
    end
    at_rest = middle;
    clear_time = cycle_count;
    apb_write(REG_CTRL, 32'h5);
    read_counters(after);
    show_counters("held, after the clear", after);
    for (int k = 0; k < COUNTERS; k++) begin
      if (k != 2) begin
        expect_counter(k, after[k], 32'h0);
      end
    end
    if (after[2] == 0 || longint'(after[2]) > cycle_count - clear_time) begin
      fail($sformatf("BUSY_CYCLES %0d, expected 1 to %0d", after[2], cycle_count - clear_time));
    end
    apb_read(REG_CTRL, value);
    if (value !== 32'h1) begin
      fail($sformatf("CTRL %h after a write of 5", value));
    end

    // the rest of the job after the clear
    middle = after;
    hold_output = 1'b0;
    wait_job();
    read_counters(after);
    show_counters("held job finished", after);
    for (int k = 0; k < COUNTERS; k++) begin
      if (k != 2) begin
        expect_counter(k, after[k], 2 * reference[k] - at_rest[k]);
      end
    end
    if (after[2] <= middle[2]) begin
      fail($sformatf("BUSY_CYCLES %0d did not count on from %0d", after[2], middle[2]));
    end
    expect_idle(32'h000000F0);

    // CLEAR WHILE A WINDOW COMPUTES
    step = "clear while computing";
    apb_write(REG_CTRL, 32'h5);
    start_job();
    wait_computing(32'h0);
    apb_write(REG_CTRL, 32'h5);
    wait_job();
    read_counters(middle);
    show_counters("cleared while computing", middle);
    for (int k = 0; k < COUNTERS; k++) begin
      if (k < 3 && (middle[k] == 0 || middle[k] >= reference[k])
          || k == 3 && (middle[k] == 0 || middle[k] > reference[k])
          || k > 3 && middle[k] > reference[k]) begin
        fail($sformatf("%s reads %0d after a clear in mid-job, reference %0d", counter_names[k],
                     middle[k], reference[k]));
      end
    end

    // counts again from there
    step = "job after the clear";
    start_job();
    wait_job();
    read_counters(after);
    show_counters("next job", after);
    for (int k = 0; k < COUNTERS; k++) begin
      expect_counter(k, after[k], middle[k] + reference[k]);
    end
    expect_idle(32'h000000F0);

    check_rules();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2ms;
    fail("watchdog");
    finish_run();
  end

endmodule
