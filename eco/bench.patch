--- a/tests/sge_tb.sv
+++ b/tests/sge_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] REG_BUSY = 12'h018;
   localparam logic [11:0] REG_WINDOWS = 12'h01C;
   localparam logic [11:0] REG_STALL0 = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h5C6E0100;
+  localparam logic [31:0] ID_VALUE = 32'h5C6E0101;
 
   `include "sge_tb_harness.svh"
 
@@ -695,6 +695,9 @@
 
   task automatic test_apb_reset();
     logic [31:0] value;
+    bit slave_error;
+    bit done;
+    int waited;
     int found;
     int packet_end;
 
@@ -715,12 +718,12 @@
     end
     found = 0;
     for (int attempt = 0; attempt < 30 && found == 0; attempt++) begin
-      apb_read(REG_ERROR, value);
-      if (value == 32'h1) begin
-        found = 1;
-      end else if (value != 0) begin
-        fail($sformatf("ERROR %h after APB reset", value));
+      @(posedge pclk);
+      apb_access(1'b0, REG_ERROR, '0, value, slave_error, done, waited);
+      if (!done || waited != 0 || value != (slave_error ? 32'h0 : 32'h1)) begin
+        fail($sformatf("ERROR %h pslverr %b after APB reset", value, slave_error));
       end
+      found = done && !slave_error;
     end
     if (found == 0) begin
       fail("ERROR never showed the core's sticky bit after APB reset");
@@ -801,6 +804,510 @@
     end
   endtask
 
+  // TEST: APB SNAPSHOT
+  // edge_count counts the pclk edges from the one that releases presetn to the one that ends the
+  // last access. A judged access that ends at or before refused_until must be refused, none may
+  // be refused after refusal_limit, and none after one that passed. The first access after the
+  // release may take wait states, so a snapshot read started in the first cycle must be refused
+  // whenever it ends.
+  localparam int SNAPSHOT_REGISTERS = 10;      // STATUS, ERROR and PAIRS to STALL3
+  localparam int CORE_RESET_PCLK = 20;         // pclk cycles rst_n stays low after presetn rises
+  localparam int ROUND_LENGTH = 13;
+  int edge_count = 0;
+  int refused_until = 0;
+  int refusal_limit = 0;
+  int judged_from = 0;
+  int last_waited = 0;
+  bit event_expected = 1'b0;
+  bit copy_seen = 1'b0;
+  bit first_access = 1'b0;
+  logic [31:0] snapshot_before [SNAPSHOT_REGISTERS];
+  logic [31:0] snapshot_now [SNAPSHOT_REGISTERS];
+
+  function automatic logic [11:0] snapshot_address(input int index);
+    return REG_STATUS + 12'(4 * (index % SNAPSHOT_REGISTERS));
+  endfunction
+
+  function automatic bit is_snapshot(input logic [11:0] address);
+    return address >= REG_STATUS && address <= REG_STALL0 + 12'hC;
+  endfunction
+
+  // round under a core reset
+  function automatic logic [12:0] core_reset_round(input int n);
+    case (n % ROUND_LENGTH)
+      0: return {1'b0, REG_STATUS};
+      1: return {1'b0, REG_CTRL};
+      2: return {1'b0, REG_ERROR};
+      3: return {1'b0, REG_ID};
+      4: return {1'b1, REG_PAIRS};
+      default: return {1'b0, snapshot_address(n % ROUND_LENGTH - 3)};
+    endcase
+  endfunction
+
+  // With core_event, CTRL and snapshot writes are judged too, from edge event_edge on.
+  task automatic judge_from_release(input int refused_edge, input int limit_edge,
+                                    input bit core_event, input int event_edge);
+    edge_count = 0;
+    refused_until = refused_edge;
+    refusal_limit = limit_edge;
+    event_expected = core_event;
+    judged_from = event_edge;
+    copy_seen = 1'b0;
+    first_access = 1'b1;
+  endtask
+
+  // Releases presetn 2 ns before a pclk edge and returns at that edge. A release at the edge
+  // itself is a race that simulators settle differently, and the checks count edges from here.
+  task automatic release_presetn();
+    @(posedge pclk);
+    #8.0;
+    presetn = 1'b1;
+    @(posedge pclk);
+  endtask
+
+  // Pulses presetn between accesses and returns at the first edge after the release.
+  task automatic pulse_presetn();
+    @(posedge pclk);
+    #2.0;
+    presetn = 1'b0;
+    pclk_cycles(2);
+    release_presetn();
+    judge_from_release(0, SNAPSHOT_AGE, 1'b0, 0);
+  endtask
+
+  task automatic judged_access(input bit write, input logic [11:0] address,
+                               input logic [31:0] data, output logic [31:0] read_data,
+                               output bit slave_error);
+    bit done;
+    bit snapshot_read;
+    bit may_wait;
+    bit started_first;
+    string kind;
+    kind = write ? "write" : "read";
+    may_wait = first_access || write && address == REG_CTRL;
+    started_first = first_access && edge_count == 0 && !write && is_snapshot(address);
+    apb_access(write, address, data, read_data, slave_error, done, last_waited);
+    first_access = 1'b0;
+    edge_count += 2 + last_waited;
+    if (started_first && refused_until < edge_count) begin
+      refused_until = edge_count;
+    end
+    if (!done) begin
+      fail($sformatf("%s of %h did not end", kind, address));
+      return;
+    end
+    if (last_waited != 0 && !may_wait) begin
+      fail($sformatf("%s of %h took %0d wait cycles", kind, address, last_waited));
+    end
+
+    // accesses that never wait
+    snapshot_read = !write && is_snapshot(address);
+    if (address == REG_ID || !snapshot_read && !event_expected) begin
+      if (slave_error || !write && address == REG_ID && read_data != ID_VALUE) begin
+        fail($sformatf("%s of %h at edge %0d: pslverr %b data %h", kind, address, edge_count,
+                       slave_error, read_data));
+      end
+      return;
+    end
+
+    // The core reset event may not be seen yet, so only a snapshot read is judged this early.
+    if (!snapshot_read && edge_count < judged_from) begin
+      return;
+    end
+
+    // refused before the copy only
+    if (slave_error) begin
+      if (copy_seen) begin
+        fail($sformatf("%s of %h refused at edge %0d after an access passed", kind, address,
+                       edge_count));
+      end else if (edge_count > refusal_limit) begin
+        fail($sformatf("%s of %h refused at edge %0d, limit %0d", kind, address, edge_count,
+                       refusal_limit));
+      end
+      if (snapshot_read && read_data != 0) begin
+        fail($sformatf("refused read of %h returned %h", address, read_data));
+      end
+    end else begin
+      if (edge_count <= refused_until) begin
+        fail($sformatf("%s of %h passed at edge %0d, before a copy was possible", kind, address,
+                       edge_count));
+      end
+      copy_seen = 1'b1;
+    end
+  endtask
+
+  task automatic read_until_copied(input int first, input bit rotate, output int index,
+                                   output logic [31:0] value, output int refusals);
+    bit slave_error;
+    index = first % SNAPSHOT_REGISTERS;
+    refusals = 0;
+    forever begin
+      judged_access(1'b0, snapshot_address(index), '0, value, slave_error);
+      if (!slave_error || edge_count > refusal_limit) begin
+        break;
+      end
+      refusals++;
+      if (rotate) begin
+        index = (index + 1) % SNAPSHOT_REGISTERS;
+      end
+    end
+  endtask
+
+  task automatic read_snapshot();
+    for (int index = 0; index < SNAPSHOT_REGISTERS; index++) begin
+      apb_read(snapshot_address(index), snapshot_now[index]);
+    end
+  endtask
+
+  task automatic check_exact(input int index, input logic [31:0] value,
+                             input logic [31:0] expected);
+    if (value != expected) begin
+      fail($sformatf("%h reads %h, expected %h", snapshot_address(index), value, expected));
+    end
+  endtask
+
+  task automatic check_running(input int index, input logic [31:0] value,
+                               input logic [31:0] previous);
+    case (index)
+      0: begin
+        if (!value[0] || value[7:4] != 4'hF) begin
+          fail($sformatf("STATUS %h while the job runs", value));
+        end
+      end
+      1: begin
+        if (value != previous) begin
+          fail($sformatf("ERROR %h while the job runs, was %h", value, previous));
+        end
+      end
+      default: begin
+        if (value < previous) begin
+          fail($sformatf("counter at %h went back from %0d to %0d", snapshot_address(index),
+                         previous, value));
+        end
+      end
+    endcase
+    if (index == 2 && (value == 0 || value > pairs_since_clear)) begin
+      fail($sformatf("PAIRS %0d while the job runs, %0d at most", value, pairs_since_clear));
+    end
+    if (index == 4 && (value == 0 || longint'(value) > cycle - clear_cycle)) begin
+      fail($sformatf("BUSY_CYCLES %0d while the job runs, %0d at most", value,
+                     cycle - clear_cycle));
+    end
+  endtask
+
+  task automatic check_idle_snapshot();
+    if (snapshot_now[0][0] || snapshot_now[0][7:4] != 4'hF || snapshot_now[1] != 32'h1
+        || snapshot_now[2] == 0) begin
+      fail($sformatf("idle state STATUS %h ERROR %h PAIRS %0d does not show a finished job",
+                     snapshot_now[0], snapshot_now[1], snapshot_now[2]));
+    end
+  endtask
+
+  // ERROR bit 0 set, core idle
+  task automatic set_error_bit();
+    load_case("reset_stale");
+    @(posedge clk);
+    start_case();
+    wait_case(case_limit());
+    pclk_cycles(SNAPSHOT_AGE + 2);
+    read_snapshot();
+    check_idle_snapshot();
+    snapshot_before = snapshot_now;
+  endtask
+
+  // POWER-ON
+  // Both resets fall together. With apb_first, presetn rises while the core is still in reset;
+  // otherwise rst_n rises first.
+  task automatic power_on(input bit apb_first);
+    logic [31:0] value;
+    bit slave_error;
+    int index;
+    int refusals;
+
+    // resets together
+    @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    abandon_case();
+    counters_cleared();
+    clk_cycles(20);
+
+    // release order
+    if (apb_first) begin
+      case_name = "power_on_apb_first";
+      release_presetn();
+      judge_from_release(CORE_RESET_PCLK + 1, CORE_RESET_PCLK + SNAPSHOT_AGE, 1'b0, 0);
+      fork
+        begin
+          judged_access(1'b0, REG_ID, '0, value, slave_error);
+          read_until_copied(0, 1'b1, index, value, refusals);
+        end
+        begin
+          pclk_cycles(CORE_RESET_PCLK);
+          #2.0;
+          rst_n = 1'b1;
+        end
+      join
+    end else begin
+      case_name = "power_on_core_first";
+      #(period_ns * 0.5);
+      rst_n = 1'b1;
+      clk_cycles(40);
+      release_presetn();
+      judge_from_release(0, SNAPSHOT_AGE, 1'b0, 0);
+      read_until_copied(0, 1'b1, index, value, refusals);
+    end
+    check_exact(index, value, 32'h0);
+    $display("%t %s: %0d reads refused, %h passed at edge %0d", $realtime, case_name, refusals,
+             snapshot_address(index), edge_count);
+
+    // reset values
+    read_snapshot();
+    for (int k = 0; k < SNAPSHOT_REGISTERS; k++) begin
+      check_exact(k, snapshot_now[k], 32'h0);
+    end
+    apb_read(REG_CTRL, value);
+    if (value != 32'h1) begin
+      fail($sformatf("CTRL %h after power-on", value));
+    end
+  endtask
+
+  // APB RESET IN MID-JOB
+  // The output stays closed during the pulses, so the job is busy draining throughout. Pulse k
+  // starts reading k cycles after the release, and the last two move on through the registers.
+  task automatic presetn_mid_job();
+    logic [31:0] value;
+    int index;
+    int refusals;
+    int tries = 0;
+    load_case("reset_job");
+    ready_mode = 2;
+    stall_left = 1000000;
+    @(posedge clk);
+    start_case();
+    wait_until_in(100);
+
+    // busy with pairs
+    do begin
+      read_snapshot();
+      tries++;
+    end while (!(snapshot_now[0][0] && snapshot_now[2] != 0) && tries < 200);
+    case_name = "presetn_mid_job";
+    if (tries >= 200) begin
+      fail("job never showed busy with pairs");
+    end
+    snapshot_before = snapshot_now;
+
+    // four pulses
+    for (int pulse = 0; pulse < 4; pulse++) begin
+      pulse_presetn();
+      pclk_cycles(pulse);
+      edge_count += pulse;
+      read_until_copied(pulse < 2 ? 0 : pulse - 1, pulse >= 2, index, value, refusals);
+      check_running(index, value, snapshot_before[index]);
+      $display("%t presetn in mid-job: %0d reads refused, %h passed at edge %0d with %h",
+               $realtime, refusals, snapshot_address(index), edge_count, value);
+
+      // the counters the core had
+      read_snapshot();
+      for (int k = 0; k < SNAPSHOT_REGISTERS; k++) begin
+        check_running(k, snapshot_now[k], snapshot_before[k]);
+      end
+      $display("%t   then STATUS %h PAIRS %0d BUSY_CYCLES %0d, before %0d and %0d", $realtime,
+               snapshot_now[0], snapshot_now[2], snapshot_now[4], snapshot_before[2],
+               snapshot_before[4]);
+      snapshot_before = snapshot_now;
+    end
+
+    // job to its end
+    stall_left = 0;
+    ready_mode = 0;
+    wait_case(case_limit());
+    check_registers(32'h1);
+    check_counters(cycle - clear_cycle);
+  endtask
+
+  // IDLE CORE AFTER AN APB RESET
+  task automatic first_accesses_idle();
+    logic [31:0] identity;
+    logic [31:0] value;
+    bit slave_error;
+    int index;
+    int refusals;
+    int latest = 0;
+
+    // ID and CTRL first
+    case_name = "id_after_presetn";
+    pulse_presetn();
+    judged_access(1'b0, REG_ID, '0, identity, slave_error);
+    judged_access(1'b0, REG_CTRL, '0, value, slave_error);
+    if (value != 32'h1) begin
+      fail($sformatf("CTRL %h after APB reset", value));
+    end
+    read_until_copied(0, 1'b1, index, value, refusals);
+    check_exact(index, value, snapshot_before[index]);
+    $display("%t ID in the first cycle after presetn: %h, then %0d reads refused", $realtime,
+             identity, refusals);
+
+    // first-cycle snapshot reads
+    case_name = "reads_after_presetn";
+    for (int first = 0; first < SNAPSHOT_REGISTERS; first++) begin
+      pulse_presetn();
+      read_until_copied(first, 1'b1, index, value, refusals);
+      check_exact(index, value, snapshot_before[index]);
+      latest = edge_count > latest ? edge_count : latest;
+    end
+    $display("%t snapshot reads in the first cycle after presetn: refused, and passing by edge %0d",
+             $realtime, latest);
+
+    // A start one cycle late can be taken up by the wait states of the first access, so the
+    // reads start one to six cycles after the release to meet the copy at different phases.
+    case_name = "reads_across_copy";
+    for (int delay = 1; delay <= 6; delay++) begin
+      pulse_presetn();
+      pclk_cycles(delay);
+      edge_count += delay;
+      read_until_copied(delay, 1'b1, index, value, refusals);
+      check_exact(index, value, snapshot_before[index]);
+      $display("%t reads from edge %0d after presetn: %0d refused, %h passed at edge %0d",
+               $realtime, delay, refusals, snapshot_address(index), edge_count);
+    end
+
+    // first-cycle snapshot writes
+    case_name = "writes_after_presetn";
+    for (int first = 0; first < SNAPSHOT_REGISTERS; first++) begin
+      pulse_presetn();
+      judged_access(1'b1, snapshot_address(first), 32'h6, value, slave_error);
+      if (first % 2 == 1) begin
+        @(posedge pclk);
+        edge_count++;
+      end
+      read_until_copied(first, 1'b1, index, value, refusals);
+      check_exact(index, value, snapshot_before[index]);
+    end
+    read_snapshot();
+    for (int k = 0; k < SNAPSHOT_REGISTERS; k++) begin
+      check_exact(k, snapshot_now[k], snapshot_before[k]);
+    end
+    apb_read(REG_CTRL, value);
+    if (value != 32'h1) begin
+      fail($sformatf("CTRL %h after snapshot writes", value));
+    end
+    $display("%t snapshot writes in the first cycle after presetn: no error, no effect", $realtime);
+  endtask
+
+  // CTRL WRITE IN THE FIRST CYCLE
+  // ENABLE 0 with CLEAR_COUNTERS: the counters clear and the next job waits for ENABLE.
+  task automatic ctrl_write_after_presetn();
+    logic [31:0] value;
+    bit slave_error;
+    case_name = "ctrl_write_after_presetn";
+    pulse_presetn();
+    judged_access(1'b1, REG_CTRL, 32'h4, value, slave_error);
+    counters_cleared();
+    $display("%t CTRL write in the first cycle after presetn: %0d wait cycles", $realtime,
+             last_waited);
+    apb_read(REG_CTRL, value);
+    if (value != 32'h0) begin
+      fail($sformatf("CTRL %h after a write of 4", value));
+    end
+
+    // counters cleared, rest kept
+    pclk_cycles(SNAPSHOT_AGE + 2);
+    read_snapshot();
+    check_exact(0, snapshot_now[0], snapshot_before[0]);
+    check_exact(1, snapshot_now[1], snapshot_before[1]);
+    for (int k = 2; k < SNAPSHOT_REGISTERS; k++) begin
+      check_exact(k, snapshot_now[k], 32'h0);
+    end
+
+    // job held until ENABLE
+    load_case("reset_job");
+    @(posedge clk);
+    start_case();
+    clk_cycles(1500);
+    if (in_ptr != 0) begin
+      fail($sformatf("input took %0d beats with ENABLE written 0 after presetn", in_ptr));
+    end
+    apb_write(REG_CTRL, 32'h1);
+    wait_case(case_limit());
+    check_registers(32'h1);
+    check_counters(cycle - clear_cycle);
+  endtask
+
+  // CORE RESET WHILE THE COPY FLAG IS CLEAR
+  // rst_n falls just after presetn rises and stays low for CORE_RESET_PCLK cycles. Accesses go
+  // back to back through a round of every snapshot register, CTRL, ID and a write.
+  task automatic core_reset_flag_clear();
+    logic [31:0] value;
+    logic [12:0] access;
+    bit slave_error;
+    int n = 0;
+    int refusals = 0;
+    case_name = "core_reset_flag_clear";
+    pulse_presetn();
+    judge_from_release(CORE_RESET_PCLK + 1, CORE_RESET_PCLK + SNAPSHOT_AGE, 1'b1, EVENT_SEEN + 1);
+    fork
+
+      // core reset pulse
+      begin
+        #0.5;
+        rst_n = 1'b0;
+        abandon_case();
+        counters_cleared();
+        pclk_cycles(CORE_RESET_PCLK);
+        #2.0;
+        rst_n = 1'b1;
+      end
+
+      // round of accesses
+      begin
+        while (!copy_seen && edge_count <= refusal_limit) begin
+          access = core_reset_round(n);
+          judged_access(access[12], access[11:0], 32'h6, value, slave_error);
+          if (slave_error) begin
+            refusals++;
+          end else if (!access[12] && access[11:0] == REG_CTRL && value != 32'h1) begin
+            fail($sformatf("CTRL %h after the core reset", value));
+          end else if (!access[12] && is_snapshot(access[11:0]) && value != 0) begin
+            fail($sformatf("%h reads %h after the core reset", access[11:0], value));
+          end
+          n++;
+        end
+      end
+    join
+    $display("%t core reset with the copy flag clear: %0d accesses refused, %h passed at edge %0d",
+             $realtime, refusals, access[11:0], edge_count);
+
+    // reset values
+    read_snapshot();
+    for (int k = 0; k < SNAPSHOT_REGISTERS; k++) begin
+      check_exact(k, snapshot_now[k], 32'h0);
+    end
+    apb_read(REG_CTRL, value);
+    if (value != 32'h1) begin
+      fail($sformatf("CTRL %h after the core reset", value));
+    end
+  endtask
+
+  task automatic test_apb_snapshot();
+    power_on(1'b1);
+    power_on(1'b0);
+    load_case("reset_stale");
+    @(posedge clk);
+    start_case();
+    wait_case(case_limit());
+    presetn_mid_job();
+    set_error_bit();
+    first_accesses_idle();
+    ctrl_write_after_presetn();
+    set_error_bit();
+    core_reset_flag_clear();
+    run_case("dr1_one_slot");
+    check_counters(cycle - clear_cycle);
+  endtask
+
   // WATCHDOG
   initial begin
     #400us;
@@ -827,6 +1334,7 @@
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
       "review": test_review();
+      "apb_snapshot": test_apb_snapshot();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
