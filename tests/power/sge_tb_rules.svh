  // CASES FROM THE REGISTER AND RESET RULES
  localparam string VECTORS = "tests/power/vectors/";
  localparam int GUARD_CYCLES = 24;             // stream ports closed after rst_n rises, at least
  localparam int GUARD_LIMIT = 32;              // and at most
  localparam int CLEAR_ROUNDS = 30;
  localparam int CUT_AFTER = 20;                // output beats before the core reset pulse
  localparam int SILENT_CYCLES = 1500;          // three times what the cut job had left to send
  localparam int PRESETN_READS = 24;
  localparam real PCLK_NS = 10.0;
  localparam logic [11:0] REG_WINDOWS = 12'h01C;
  localparam int PRESETN_LOW [3] = '{40, 70, 100};   // pclk cycles from the windows to the release
  localparam int JUDGED = 5;                   // STATUS, ERROR, PAIRS, COMPUTE_CYCLES, BUSY_CYCLES
  localparam int OUTPUT_QUEUE = 16;            // beats that may wait for the sink after a drain ends

  // packet_time[n] is when the (n + 1)th tlast of the current case was taken.
  int packets_in = 0;
  realtime packet_time [4];

  always @(posedge clk) begin
    if (rst_n && s_axis_tvalid && s_axis_tready === 1'b1 && s_axis_tlast) begin
      if (packets_in < 4) begin
        packet_time[packets_in] = $realtime;
      end
      packets_in++;
    end
  end

  // VECTOR CASES
  task automatic start_vectors(input string name);
    $readmemh({VECTORS, name, ".in.hex"}, in_mem);
    $readmemh({VECTORS, name, ".out.hex"}, out_mem);
    $readmemh({VECTORS, name, ".info.hex"}, info);
    @(posedge clk);
    packets_in = 0;
    out_ptr = 0;
    out_end = int'(info[1]);
    in_ptr = 0;
    in_end = int'(info[0]);
  endtask

  task automatic abandon_vectors();
    in_end = in_ptr;
    out_end = out_ptr;
  endtask

  // Unlike wait_job, a stall drops the case and lets the next one run.
  task automatic finish_vectors();
    int waited = 0;
    int limit = 20000 + 8 * int'(info[0] + info[1] + info[4]);
    while (in_ptr < in_end || out_ptr < out_end) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("stalls: %0d of %0d beats in, %0d of %0d beats out", in_ptr, in_end,
                       out_ptr, out_end));
        abandon_vectors();
        return;
      end
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic wait_output(input int beats);
    int waited = 0;
    while (out_ptr < beats) begin
      @(posedge clk);
      if (++waited > JOB_LIMIT) begin
        fail($sformatf("output stops at beat %0d of %0d", out_ptr, beats));
        return;
      end
    end
  endtask

  task automatic power_on();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    abandon_vectors();
    repeat (20) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    repeat (SNAPSHOT_AGE + 2) @(posedge pclk);
  endtask

  task automatic expect_register(input logic [11:0] address, input string name,
                                 input logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  // ACCESSES WITHOUT AN IDLE CYCLE
  // apb_access returns just after the edge that ends an access, so calling it again at once puts
  // the next setup phase in the first pclk cycle after the last one completed.
  int clear_writes = 0;
  int shortest_clear = 0;                      // pclk cycles from setup to pready
  int longest_clear = 0;

  task automatic clearing_write(input logic [31:0] data);
    logic [31:0] unused;
    bit slave_error;
    bit done;
    int waited;
    apb_access(1'b1, REG_CTRL, data, unused, slave_error, done, waited);
    if (!done || slave_error) begin
      fail($sformatf("CTRL write of %h: done %b pslverr %b", data, done, slave_error));
    end
    if (clear_writes == 0 || waited + 2 < shortest_clear) begin
      shortest_clear = waited + 2;
    end
    if (waited + 2 > longest_clear) begin
      longest_clear = waited + 2;
    end
    clear_writes++;
  endtask

  task automatic read_at_once(input logic [11:0] address, output logic [31:0] value);
    bit slave_error;
    bit done;
    int waited;
    apb_access(1'b0, address, '0, value, slave_error, done, waited);
    if (!done || slave_error) begin
      fail($sformatf("read of %h: done %b pslverr %b", address, done, slave_error));
    end
  endtask

  // EMPTY ROWS AT COMPUTE START
  task automatic check_empty_rows();
    logic [31:0] value;
    logic [31:0] pairs;
    step = "empty row at compute start";
    power_on();
    start_vectors("empty_row");
    finish_vectors();
    pairs = info[4];
    repeat (SNAPSHOT_AGE + 2) @(posedge pclk);
    apb_read(REG_ERROR, value);
    if (value !== 32'h0) begin
      fail($sformatf("ERROR %h, expected 0%s", value,
                     value[7] ? ": the window was refused at compute start" : ""));
    end
    expect_register(REG_PAIRS, "PAIRS", pairs);
    expect_register(REG_WINDOWS, "WINDOWS", 32'd1);
    expect_register(REG_STATUS, "STATUS", 32'h0F0);

    // an empty row's start anywhere around base 100
    step = "empty row starts";
    start_vectors("empty_starts");
    finish_vectors();
    pairs += info[4];
    repeat (SNAPSHOT_AGE + 2) @(posedge pclk);
    apb_read(REG_ERROR, value);
    if (value !== 32'h0) begin
      fail($sformatf("ERROR %h, expected 0%s", value,
                     value[7] ? ": a window was refused at compute start" : ""));
    end
    expect_register(REG_PAIRS, "PAIRS", pairs);
    expect_register(REG_WINDOWS, "WINDOWS", 32'd1 + info[3]);
    $display("%t checked empty rows: %0d windows, %0d pairs, %0d beats out", $realtime,
             1 + info[3], pairs, out_ptr);
  endtask

  // READS RIGHT AFTER A CLEAR
  task automatic check_clears();
    logic [31:0] value;
    logic [31:0] earlier;
    counter_set_t counters;
    step = "error clear";
    power_on();
    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
      start_vectors("bad_beats");
      finish_vectors();
      repeat (SNAPSHOT_AGE + 2) @(posedge pclk);
      read_at_once(REG_ERROR, earlier);
      if (earlier !== info[2]) begin
        fail($sformatf("ERROR %h before the clear in round %0d, expected %h", earlier, round,
                       info[2]));
      end

      // the delay moves the write across the snapshot handshake and the clk phase
      repeat (round) @(posedge pclk);
      clearing_write(32'h3);
      read_at_once(REG_ERROR, value);
      if (value !== 32'h0) begin
        fail($sformatf("ERROR %h in the read right after CLEAR_ERRORS completed, round %0d",
                       value, round));
      end
    end
    $display("%t checked %0d error clears, longest clearing CTRL write %0d pclk cycles",
             $realtime, CLEAR_ROUNDS, longest_clear);

    step = "counter clear";
    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
      start_vectors("clear_job");
      finish_vectors();
      repeat (SNAPSHOT_AGE + 2) @(posedge pclk);
      read_at_once(REG_PAIRS, earlier);
      if (earlier !== info[4]) begin
        fail($sformatf("PAIRS %0d before the clear in round %0d, expected %0d", earlier, round,
                       info[4]));
      end
      repeat (round) @(posedge pclk);
      clearing_write(32'h5);

      // the engine is idle, so nothing counts after the clear
      for (int k = 0; k < COUNTERS; k++) begin
        read_at_once(REG_PAIRS + 12'(4 * k), counters[k]);
      end
      for (int k = 0; k < COUNTERS; k++) begin
        if (counters[k] !== 32'h0) begin
          fail($sformatf("%s %0d right after CLEAR_COUNTERS completed on an idle engine, PAIRS %0d before, round %0d",
                         counter_names[k], counters[k], earlier, round));
        end
      end
    end
    $display("%t checked %0d counter clears, longest clearing CTRL write %0d pclk cycles",
             $realtime, CLEAR_ROUNDS, longest_clear);
  endtask

  // STREAM PORTS AROUND A CORE RESET
  // since_release counts the clk edges from the first one that sees rst_n high, starting at 1. A
  // pulse between two edges is seen by none, so its falling edge restarts the count as well.
  bit port_watch = 1'b0;
  bit silent = 1'b0;
  bit ports_opened = 1'b0;
  int since_release = 0;

  // A port that opens too early ends the run at once, since the RTL's own assertions stop the
  // simulation a few cycles after a core reset that was not honoured, before any verdict.
  bit run_ended = 1'b0;

  task automatic reset_not_honoured(input string message);
    if (!run_ended) begin
      run_ended = 1'b1;
      fail(message);
      finish_run();
    end
  endtask

  always @(negedge rst_n) begin
    since_release = 0;
    ports_opened = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      since_release = 0;
    end else if (since_release < 1000) begin
      since_release++;
    end
    if (port_watch && since_release > GUARD_CYCLES && since_release <= GUARD_LIMIT + 1
        && s_axis_tready === 1'b1 && !ports_opened) begin
      $display("%t stream input open %0d cycles after rst_n rose", $realtime, since_release - 1);
    end
    ports_opened = since_release > GUARD_CYCLES && (ports_opened || s_axis_tready === 1'b1);
    if (port_watch && since_release == GUARD_LIMIT + 1 && !ports_opened) begin
      fail($sformatf("s_axis_tready still low %0d cycles after rst_n rose", GUARD_LIMIT));
    end
  end

  // Outputs change after the edge that counts, so a port that rises here at count k is first
  // seen open by edge k + 1.
  always @(s_axis_tready or m_axis_tvalid) begin
    if (port_watch && since_release < GUARD_CYCLES
        && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      reset_not_honoured($sformatf("stream port open %0d cycles after rst_n rose: s_axis_tready %b m_axis_tvalid %b",
                                   since_release, s_axis_tready, m_axis_tvalid));
    end else if (silent && rst_n && m_axis_tvalid !== 1'b0) begin
      reset_not_honoured($sformatf("m_axis_tvalid %b after the core reset, before a new job: data %h last %b",
                                   m_axis_tvalid, m_axis_tdata, m_axis_tlast));
    end
  end

  // Pulses rst_n at offset after a clk edge; the ports must be closed halfway through.
  task automatic pulse_core_reset(input real offset, input real width);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    abandon_vectors();
    silent = 1'b1;
    #(width / 2.0);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      reset_not_honoured($sformatf("%0.0f ps into a %0.0f ps core reset: s_axis_tready %b m_axis_tvalid %b",
                                   1000.0 * width / 2.0, 1000.0 * width, s_axis_tready,
                                   m_axis_tvalid));
    end
    #(width / 2.0);
    rst_n = 1'b1;
  endtask

  task automatic check_core_reset_pulses();
    real widths [4] = '{0.3, 0.05, 0.6, 0.6};
    real offset;
    string placement;
    counter_set_t counters;
    step = "core reset pulse";
    power_on();
    port_watch = 1'b1;
    start_vectors("reset_pulse");
    for (int pulse = 0; pulse < 4; pulse++) begin
      wait_output(CUT_AFTER);

      // the last pulse is centred on a rising edge, the others fall between two
      offset = pulse < 3 ? (period_ns - widths[pulse]) / 2.0 : period_ns - widths[pulse] / 2.0;
      placement = pulse < 3 ? "between two clk edges" : "over a clk edge";
      pulse_core_reset(offset, widths[pulse]);
      $display("%t core reset of %0.0f ps %s after %0d output beats", $realtime,
               1000.0 * widths[pulse], placement, out_ptr);
      repeat (SILENT_CYCLES) @(posedge clk);

      // the reset reached the core
      read_counters(counters);
      for (int k = 0; k < COUNTERS; k++) begin
        expect_counter(k, counters[k], 32'h0);
      end
      expect_register(REG_STATUS, "STATUS", 32'h0);
      expect_register(REG_ERROR, "ERROR", 32'h0);
      expect_register(REG_CTRL, "CTRL", 32'h1);
      silent = 1'b0;
      start_vectors("reset_pulse");
    end

    // the job after the last pulse runs to its end
    finish_vectors();
    read_counters(counters);
    expect_counter(0, counters[0], info[4]);
    expect_counter(3, counters[3], 32'd1);
    expect_idle(32'h0F0);
    port_watch = 1'b0;
    $display("%t checked 4 core reset pulses, then a job of %0d beats out and %0d pairs", $realtime,
             out_ptr, counters[0]);
  endtask

  // APB RESET WHILE A JOB STARTS
  // A read is judged when every value it may show, at most SNAPSHOT_AGE pclk cycles old, comes
  // from after the event that changes it. The job must still be draining when the read ends, so
  // more beats are left than the output queue holds after the last drain has ended.
  task automatic judge_presetn_read(input int index, input logic [31:0] value,
                                    input logic [31:0] earlier [JUDGED], input realtime started,
                                    inout int judged);
    realtime oldest = started - (SNAPSHOT_AGE + 2) * PCLK_NS;
    realtime loaded = packet_time[1] + 4 * period_ns;
    realtime marker_error = packet_time[0] + 4 * period_ns;
    realtime computing = packet_time[1] + 64 * period_ns;
    if (packets_in < 2 || out_end - out_ptr <= OUTPUT_QUEUE) begin
      return;
    end
    case (index)
      0: begin
        if (oldest > loaded) begin
          judged++;
          if (!value[0] || value[7:4] != 4'hF) begin
            fail($sformatf("STATUS %h while a window computes, %h before the APB reset", value,
                           earlier[0]));
          end
        end
      end
      1: begin
        if (oldest > marker_error) begin
          judged++;
          if (value !== 32'h1) begin
            fail($sformatf("ERROR %h after a beat without marker, %h before the APB reset", value,
                           earlier[1]));
          end
        end
      end
      default: begin
        if (oldest > (index == 4 ? loaded : computing)) begin
          judged++;
          if (value <= earlier[index]) begin
            fail($sformatf("%s %0d while a window computes, %0d before the APB reset",
                           counter_names[index - 2], value, earlier[index]));
          end
        end
      end
    endcase
  endtask

  function automatic logic [11:0] judged_address(input int index);
    return index < 2 ? REG_STATUS + 12'(4 * index) : REG_PAIRS + 12'(4 * (index - 2));
  endfunction

  task automatic presetn_in_job(input int low_cycles, input bit rotate);
    logic [31:0] earlier [JUDGED];
    logic [31:0] value;
    bit slave_error;
    bit done;
    int waited;
    int index;
    int edge_number = 0;
    int first_pass = -1;
    int refused = 0;
    int judged = 0;
    realtime started;

    // idle, with B and A loaded
    repeat (SNAPSHOT_AGE + 2) @(posedge pclk);
    for (int k = 0; k < JUDGED; k++) begin
      apb_read(judged_address(k), earlier[k]);
    end
    if (earlier[0] !== 32'h0F0 || earlier[1] !== 32'h0) begin
      fail($sformatf("STATUS %h ERROR %h before the APB reset, expected 0f0 and 0", earlier[0],
                     earlier[1]));
    end

    // presetn low while the windows arrive, released 2 ns before a pclk edge
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    start_vectors("presetn_windows");
    repeat (low_cycles - 1) @(posedge pclk);
    #8.0;
    presetn = 1'b1;
    @(posedge pclk);

    // back to back from the first cycle after the release
    for (int n = 0; n < PRESETN_READS; n++) begin
      index = rotate ? n % JUDGED : 0;
      started = $realtime;
      apb_access(1'b0, judged_address(index), '0, value, slave_error, done, waited);
      if (!done) begin
        fail($sformatf("read of %h did not end", judged_address(index)));
        break;
      end
      if (slave_error) begin
        refused++;
        if (value !== 32'h0) begin
          fail($sformatf("refused read of %h returned %h", judged_address(index), value));
        end
        if (first_pass >= 0) begin
          fail($sformatf("read of %h started at edge %0d refused after one passed",
                         judged_address(index), edge_number));
        end
      end else begin
        if (first_pass < 0) begin
          first_pass = edge_number;
        end
        judge_presetn_read(index, value, earlier, started, judged);
      end
      edge_number += 2 + waited;
    end
    if (first_pass < 0 || first_pass > SNAPSHOT_AGE) begin
      fail($sformatf("first read without pslverr started at edge %0d after presetn rose, limit %0d",
                     first_pass, SNAPSHOT_AGE));
    end
    if (judged == 0) begin
      fail("no read came while the job was demonstrably running");
    end
    $display("%t checked presetn low for %0d pclk cycles in a job: %0d reads refused, first pass at edge %0d, %0d judged",
             $realtime, low_cycles, refused, first_pass, judged);

    // the job ran through the APB reset
    finish_vectors();
    repeat (SNAPSHOT_AGE + 2) @(posedge pclk);
    expect_register(REG_ERROR, "ERROR", info[2]);
    expect_register(REG_PAIRS, "PAIRS", earlier[2] + info[4]);
    clearing_write(32'h3);
  endtask

  task automatic check_presetn_in_job();
    step = "presetn in a job";
    power_on();
    start_vectors("presetn_load");
    finish_vectors();
    foreach (PRESETN_LOW[n]) begin
      presetn_in_job(PRESETN_LOW[n], 1'b0);
      presetn_in_job(PRESETN_LOW[n], 1'b1);
    end
  endtask

  task automatic check_rules();
    check_empty_rows();
    check_clears();
    check_core_reset_pulses();
    check_presetn_in_job();
    $display("%t longest clearing CTRL write: %0d pclk cycles from setup to pready, shortest %0d, %0d writes",
             $realtime, longest_clear, shortest_clear, clear_writes);
  endtask
