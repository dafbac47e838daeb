  // TEST: APB UNMAPPED ADDRESSES
  // Each part counts its wrong answers and fails once, with the first one and the count. A run
  // on an RTL that answers unmapped addresses without error then still goes to its end, and no
  // access here depends on an answer from an unmapped address or from ID, so both RTLs see the
  // same accesses in the same cycles.
  localparam int UNMAPPED_ADDRESSES = 18;
  localparam logic [11:0] UNMAPPED [UNMAPPED_ADDRESSES] = '{
    12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800,
    12'h084, 12'h108, 12'h20C, 12'h410, 12'h82C, 12'h033, 12'hFFC, 12'hFFF};
  localparam int MAPPED_ADDRESSES = 14;
  localparam logic [11:0] MAPPED [MAPPED_ADDRESSES] = '{
    12'h02C, 12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
    12'h024, 12'h028, 12'h02F, 12'h003};
  localparam logic [31:0] UNMAPPED_DATA = 32'hFFFF_FFFE;  // ENABLE 0 with both clear bits

  // Core side as this part expects it: open, refused for a core reset event, or either while
  // the event may come or go. The snapshot copy may be missing after presetn.
  typedef enum int {CORE_OPEN, CORE_REFUSED, CORE_EITHER} core_state_t;
  core_state_t core_state = CORE_OPEN;
  bit copy_unsure = 1'b0;
  logic [31:0] ctrl_expected = 32'h1;
  int part_accesses = 0;
  int part_wrong = 0;
  string part_first = "";

  function automatic bit unmapped_address(input logic [11:0] address);
    return address[11:2] > REG_STALL0[11:2] + 10'd3;
  endfunction

  task automatic note_wrong(input string message);
    if (part_wrong == 0) begin
      part_first = message;
    end
    part_wrong++;
  endtask

  task automatic end_part();
    $display("%t %s: %0d accesses, %0d answered wrongly", $realtime, case_name, part_accesses,
             part_wrong);
    if (part_wrong != 0) begin
      fail($sformatf("%0d of %0d accesses answered wrongly, first %s", part_wrong, part_accesses,
                     part_first));
    end
    part_accesses = 0;
    part_wrong = 0;
  endtask

  // With back_to_back the access starts in the cycle in which the last one ended, else one
  // idle cycle comes first. wait_limit holds for all but CTRL writes.
  task automatic map_access(input bit write, input logic [11:0] address,
                            input logic [31:0] data, input bit back_to_back,
                            input int wait_limit);
    logic [31:0] read_data;
    logic [31:0] expected;
    logic [9:0] word;
    bit slave_error;
    bit done;
    bit expect_error;
    bit judged;
    int waited;
    string access;
    string kind;

    if (!back_to_back) begin
      @(posedge pclk);
    end
    apb_access(write, address, data, read_data, slave_error, done, waited);
    part_accesses++;
    kind = write ? "write" : "read";
    access = $sformatf("%s of %h: pslverr %b data %h, %0d wait cycles", kind, address,
                       slave_error, read_data, waited);
    if (!done) begin
      note_wrong({access, ", never ended"});
      return;
    end
    if (waited > wait_limit && !(write && address[11:2] == REG_CTRL[11:2])) begin
      note_wrong(access);
      return;
    end

    // expected answer
    word = address[11:2];
    judged = 1'b1;
    expect_error = 1'b0;
    expected = '0;
    if (unmapped_address(address)) begin
      expect_error = 1'b1;
    end else if (word == REG_ID[11:2]) begin
      expected = ID_VALUE;
    end else if (core_state == CORE_REFUSED) begin
      expect_error = 1'b1;
    end else if (core_state == CORE_EITHER) begin
      judged = 1'b0;
    end else if (word == REG_CTRL[11:2]) begin
      expected = ctrl_expected;
      if (write && !slave_error) begin
        ctrl_expected = {31'd0, data[0]};
      end
    end else begin
      expected = snapshot_before[word - REG_STATUS[11:2]];
      judged = !(copy_unsure && !write && slave_error && read_data == 0);
    end

    if (judged && (slave_error != expect_error || !write && read_data != expected)) begin
      note_wrong($sformatf("%s, expected pslverr %b data %h", access, expect_error, expected));
    end
  endtask

  // every unmapped address, read and written, then the mapped ones
  task automatic scan_window(input bit back_to_back);
    for (int n = 0; n < UNMAPPED_ADDRESSES; n++) begin
      map_access(1'b0, UNMAPPED[n], '0, back_to_back, 0);
      map_access(1'b1, UNMAPPED[n], UNMAPPED_DATA, back_to_back, 0);
    end
    pclk_cycles(SNAPSHOT_AGE + 2);
    for (int n = 0; n < MAPPED_ADDRESSES; n++) begin
      map_access(1'b0, MAPPED[n], '0, back_to_back, 0);
    end
  endtask

  // Mapped and unmapped accesses side by side, back to back. Writes to ID and STALL3 are
  // writes to read-only registers.
  task automatic mixed_round(input int first_wait_limit);
    map_access(1'b0, 12'h030, '0, 1'b1, first_wait_limit);
    map_access(1'b0, 12'h02C, '0, 1'b1, 0);
    map_access(1'b1, 12'h030, UNMAPPED_DATA, 1'b1, 0);
    map_access(1'b0, 12'h000, '0, 1'b1, 0);
    map_access(1'b1, 12'hFFC, UNMAPPED_DATA, 1'b1, 0);
    map_access(1'b0, 12'h004, '0, 1'b1, 0);
    map_access(1'b0, 12'hFFC, '0, 1'b1, 0);
    map_access(1'b1, 12'h000, 32'hFFFF_FFFF, 1'b1, 0);
    map_access(1'b0, 12'h800, '0, 1'b1, 0);
    map_access(1'b1, 12'h02C, 32'hFFFF_FFFF, 1'b1, 0);
    map_access(1'b0, 12'h00C, '0, 1'b1, 0);
    map_access(1'b1, 12'h404, UNMAPPED_DATA, 1'b1, 0);
    map_access(1'b0, 12'h004, '0, 1'b1, 0);
    map_access(1'b0, 12'h040, '0, 1'b1, 0);
    map_access(1'b0, 12'h010, '0, 1'b1, 0);
  endtask

  task automatic test_apb_unmapped();
    // a finished job, then ERROR bit 0
    run_case("dr1_one_slot");
    set_error_bit();

    case_name = "unmapped_idle";
    scan_window(1'b0);
    end_part();

    case_name = "unmapped_back_to_back";
    scan_window(1'b1);
    mixed_round(0);

    // A CTRL write waits for the core, then the next access starts at once. The unmapped
    // write of ENABLE 1 between must leave ENABLE at 0.
    map_access(1'b1, 12'h004, 32'h0, 1'b0, 0);
    map_access(1'b1, 12'h030, 32'h1, 1'b1, 0);
    map_access(1'b0, 12'h004, '0, 1'b1, 0);
    map_access(1'b1, 12'h804, 32'h1, 1'b1, 0);
    map_access(1'b1, 12'h004, 32'h1, 1'b1, 0);
    map_access(1'b0, 12'h034, '0, 1'b1, 0);
    map_access(1'b0, 12'h004, '0, 1'b1, 0);
    end_part();

    // Core reset event: rst_n stays low through the round, so every core-side access is
    // refused, and the round after the release may meet the event's end.
    case_name = "unmapped_core_reset";
    assert_core_reset(0.3);
    pclk_cycles(EVENT_SEEN);
    core_state = CORE_REFUSED;
    mixed_round(0);
    map_access(1'b1, 12'h004, 32'h0, 1'b1, 0);
    map_access(1'b1, 12'h008, 32'hFFFF_FFFF, 1'b1, 0);
    map_access(1'b0, 12'h038, '0, 1'b1, 0);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    core_state = CORE_EITHER;
    mixed_round(0);
    pclk_cycles(SNAPSHOT_AGE + 2);
    core_state = CORE_OPEN;
    ctrl_expected = 32'h1;
    snapshot_before = '{default: '0};
    scan_window(1'b0);

    // A core reset shorter than a pclk cycle, in the middle of back-to-back accesses
    fork
      begin
        pclk_cycles(4);
        #3.0;
        rst_n = 1'b0;
        core_state = CORE_EITHER;
        counters_cleared();
        #2.0;
        rst_n = 1'b1;
      end
      begin
        mixed_round(0);
        mixed_round(0);
      end
    join
    pclk_cycles(SNAPSHOT_AGE + 2);
    core_state = CORE_OPEN;
    scan_window(1'b1);
    end_part();

    // The first access after presetn may take one wait state. Snapshot reads are refused
    // until the first copy.
    case_name = "unmapped_after_presetn";
    pulse_presetn();
    copy_unsure = 1'b1;
    ctrl_expected = 32'h1;
    mixed_round(1);
    pulse_presetn();
    map_access(1'b1, 12'hFFC, UNMAPPED_DATA, 1'b1, 1);
    map_access(1'b0, 12'h02C, '0, 1'b1, 0);
    map_access(1'b0, 12'h030, '0, 1'b1, 0);
    pulse_presetn();
    map_access(1'b0, 12'h800, '0, 1'b1, 1);
    map_access(1'b0, 12'h000, '0, 1'b1, 0);
    pulse_presetn();
    map_access(1'b0, 12'h000, '0, 1'b1, 1);
    map_access(1'b1, 12'h030, UNMAPPED_DATA, 1'b1, 0);
    pclk_cycles(SNAPSHOT_AGE + 2);
    copy_unsure = 1'b0;
    scan_window(1'b0);
    end_part();

    // the engine still runs a job
    run_case("dr1_one_slot");
    check_counters(cycle - clear_cycle);
  endtask
