// APB side of the register block: bus slave, CTRL and the snapshot copy.
module sge_regs_apb (
  input  logic             pclk,
  input  logic             prst_n,

  // Responses are registered from the setup phase, so PENABLE is not needed.
  // Address bits 1:0 and write data above CTRL's three bits are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  output logic             ctrl_req,
  output logic [2:0]       ctrl_word,
  input  logic             ctrl_ack_sync,

  input  logic             reset_event_sync,
  output logic             reset_ack,

  input  logic             snap_req_sync,
  output logic             snap_ack,
  input  logic [10:0]      hold_status,
  input  logic [7:0]       hold_errors,
  input  logic [7:0][31:0] hold_counters
);

  localparam logic [31:0] ID_VALUE = 32'h5C6E_0103;

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_CTRL = 10'd1;
  localparam logic [9:0] ADDR_STATUS = 10'd2;
  localparam logic [9:0] ADDR_ERROR = 10'd3;
  localparam logic [9:0] ADDR_PAIRS = 10'd4;
  localparam logic [9:0] ADDR_STALL3 = 10'd11;

  logic [9:0]       word_address;
  logic             access;
  logic             core_register;
  logic             snapshot_register;
  logic             unmapped;
  logic             refused;
  logic             ctrl_write;
  logic             ctrl_start;
  logic             ctrl_done;
  logic [2:0]       counter_index;
  logic [31:0]      read_data;
  logic             ctrl_enable;         // CTRL.ENABLE as last written here
  logic             snap_copy;
  logic             copy_valid;          // a snapshot was copied since presetn
  logic [1:0]       released;            // pclk edges since presetn, up to two
  logic             request_seen_low;    // the request was low after presetn
  logic [10:0]      copy_status;
  logic [7:0]       copy_errors;
  logic [7:0][31:0] copy_counters;

  // DECODE
  assign word_address = apb_paddr[11:2];
  assign access = apb_psel && !apb_pready;
  assign core_register = (word_address >= ADDR_CTRL) && (word_address <= ADDR_STALL3);
  assign snapshot_register = (word_address >= ADDR_STATUS) && (word_address <= ADDR_STALL3);
  assign unmapped = word_address > ADDR_STALL3;

  // Until a snapshot has been copied after an APB reset, reads of the
  // snapshot registers are refused so that a stale busy flag is never seen.
  // Writes to them are still taken as writes to read-only registers.
  assign refused = core_register && (reset_event_sync || (snapshot_register && !apb_pwrite && !copy_valid));
  assign ctrl_write = apb_pwrite && (word_address == ADDR_CTRL);
  assign ctrl_start = !ctrl_req && !ctrl_ack_sync;
  assign ctrl_done = ctrl_req && ctrl_ack_sync;
  assign counter_index = word_address[2:0] - ADDR_PAIRS[2:0];

  // READ DATA
  always_comb begin
    read_data = '0;
    if (!refused) begin
      case (word_address)
        ADDR_ID: read_data = ID_VALUE;
        ADDR_CTRL: read_data = {31'd0, ctrl_enable};
        ADDR_STATUS: read_data = {21'd0, copy_status};
        ADDR_ERROR: read_data = {24'd0, copy_errors};
        default: begin
          if (word_address >= ADDR_PAIRS && word_address <= ADDR_STALL3) begin
            read_data = copy_counters[counter_index];
          end
        end
      endcase
    end
  end

  // BUS RESPONSE
  // Every access is answered from registers. A CTRL write holds its request
  // until the core acknowledges it, and a pending core reset event ends it
  // with an error first.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      ctrl_req <= 1'b0;
      ctrl_enable <= 1'b1;
    end else begin
      apb_pready <= access && (refused || !ctrl_write || ctrl_done);
      apb_pslverr <= access && (refused || unmapped);
      if (access) begin
        apb_prdata <= read_data;
      end
      if (access && ctrl_write) begin
        if (refused || ctrl_done) begin
          ctrl_req <= 1'b0;
        end else if (ctrl_start) begin
          ctrl_req <= 1'b1;
        end
        if (ctrl_done && !refused) begin
          ctrl_enable <= ctrl_word[0];
        end
      end
      // A core reset returns the core's copy to its reset value, so this one follows
      if (reset_event_sync) begin
        ctrl_enable <= 1'b1;
      end
    end
  end

  // The word keeps its value through an APB reset, because the core may still
  // take it until it sees the request fall. The next write loads it a pclk
  // cycle later at the earliest, which is long after that for pclk far slower
  // than clk.
  always_ff @(posedge pclk) begin
    if (access && ctrl_write && !refused && ctrl_start) begin
      ctrl_word <= apb_pwdata[2:0];
    end
  end

  // RESET EVENT ACKNOWLEDGE
  // Follows the event in and out of an APB reset, so that reset alone neither
  // ends nor repeats the event handshake.
  always_ff @(posedge pclk) begin
    reset_ack <= reset_event_sync;
  end

  // SNAPSHOT COPY
  assign snap_copy = snap_req_sync && !snap_ack;

  // An APB reset drops the acknowledge, so the core may capture again while an
  // old request is still seen here. The copy then comes at least one pclk cycle
  // after the core dropped that request and so after any new capture, which
  // holds because pclk is far slower than three clk cycles.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync;
    end
  end

  // A request that is high when presetn is released may hold a capture from
  // the start of the APB reset. The copy flag is therefore set only by a
  // request that rose after the core's request was low after the release:
  // the synchronized request counts from the second edge after it, when it
  // shows the request as sampled after the release.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      released <= 2'b00;
      request_seen_low <= 1'b0;
    end else begin
      released <= {released[0], 1'b1};
      if (released[1] && !snap_req_sync) begin
        request_seen_low <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      copy_valid <= 1'b0;
    end else if (snap_copy && request_seen_low) begin
      copy_valid <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      copy_status <= '0;
      copy_errors <= '0;
      copy_counters <= '0;
    end else if (snap_copy) begin
      copy_status <= hold_status;
      copy_errors <= hold_errors;
      copy_counters <= hold_counters;
    end
  end

  // HANDSHAKE CHECKS
  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  ctrl_request_held: assert property (@(posedge pclk) disable iff (prst_n !== 1'b1) $past(prst_n, 8) === 1'b1 && (prst_n && ctrl_req && !ctrl_ack_sync && !reset_event_sync) |=> ctrl_req);

  ctrl_word_stable: assert property (@(posedge pclk) ctrl_req |=> $stable(ctrl_word));

  ctrl_one_request: assert property (@(posedge pclk) disable iff (prst_n !== 1'b1) $past(prst_n, 8) === 1'b1 && (prst_n && ctrl_req && ctrl_ack_sync) |=> !ctrl_req);

  snap_one_copy: assert property (@(posedge pclk) disable iff (prst_n !== 1'b1) $past(prst_n, 8) === 1'b1 && (prst_n && snap_copy) |=> snap_ack && !snap_copy);

endmodule
