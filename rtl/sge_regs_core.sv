// Core side of the register block: counters, snapshot and control receiver.
module sge_regs_core (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [10:0]      status,
  input  logic [7:0]       errors,
  input  logic             count_pair,
  input  logic             count_compute,
  input  logic             count_busy,
  input  logic             count_window,
  input  logic [3:0]       count_stall,

  input  logic             ctrl_req_sync,
  input  logic [2:0]       ctrl_word,      // held by the APB side while it requests
  output logic             ctrl_ack,
  output logic             ctrl_enable,
  output logic             clear_errors,

  output logic             reset_event,
  input  logic             reset_ack_sync,

  output logic             snap_req,
  input  logic             snap_ack_sync,
  output logic [10:0]      hold_status,
  output logic [7:0]       hold_errors,
  output logic [7:0][31:0] hold_counters
);

  logic [7:0]       increment;
  logic [7:0][31:0] counters;
  logic             clear_counters;
  logic             apply;
  logic             clearing;            // the request clears ERROR or the counters
  logic             ctrl_taken;          // applied, acknowledge held for its snapshot
  logic             clear_settle;        // the clear does not show in the inputs yet
  logic             clear_captured;      // a snapshot with the clear in it is held
  logic             clear_delivered;     // and the APB side has copied it
  logic             snap_capture;
  logic             snap_fresh;          // captured since the last reset
  logic             snap_delivered;      // and copied by the APB side

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= {count_stall, count_window, count_busy, count_compute, count_pair};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        counters[i] <= counters[i] + 32'(increment[i]);
      end
    end
  end

  // CONTROL RECEIVER
  // A request is never applied while a reset event is pending. The APB side
  // drops a stale request when it sees the event, and the event is kept until
  // that drop is seen here, so a request from before a core reset is lost.
  // A request that clears is acknowledged only once the APB side has copied a
  // snapshot captured after the clear took effect, so that no read after the
  // write has completed returns ERROR or a counter from before the clear.
  assign apply = ctrl_req_sync && !ctrl_ack && !ctrl_taken && !reset_event;
  assign clearing = ctrl_word[1] || ctrl_word[2];
  assign clear_delivered = clear_captured && snap_req && snap_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_ack <= 1'b0;
      ctrl_taken <= 1'b0;
      ctrl_enable <= 1'b1;
      clear_errors <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      ctrl_ack <= ctrl_req_sync && !reset_event
                  && (ctrl_ack || (apply && !clearing) || (ctrl_taken && clear_delivered));
      clear_errors <= apply && ctrl_word[1];
      clear_counters <= apply && ctrl_word[2];
      if (apply) begin
        ctrl_enable <= ctrl_word[0];
      end
      if (apply && clearing) begin
        ctrl_taken <= 1'b1;
      end else if (!ctrl_req_sync || reset_event || clear_delivered) begin
        ctrl_taken <= 1'b0;
      end
    end
  end

  // The clear reaches the ingress's ERROR and the counters at the second edge
  // after apply, so a capture counts from the edge after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_settle <= 1'b0;
      clear_captured <= 1'b0;
    end else begin
      clear_settle <= apply && clearing;
      if (apply && clearing) begin
        clear_captured <= 1'b0;
      end else if (ctrl_taken && !clear_settle && snap_capture) begin
        clear_captured <= 1'b1;
      end else if (!ctrl_taken) begin
        clear_captured <= 1'b0;
      end
    end
  end

  // RESET EVENT
  // The event also waits for a snapshot taken after the reset, so the APB side
  // never reads counters from before the reset once the event has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_event <= 1'b1;
    end else if (reset_ack_sync && !ctrl_req_sync && snap_delivered) begin
      reset_event <= 1'b0;
    end
  end

  // SNAPSHOT
  assign snap_capture = !snap_req && !snap_ack_sync;

  // The request runs on through a core reset and follows the synchronized
  // acknowledge, so the reset never withdraws a snapshot that is being copied.
  always_ff @(posedge clk) begin
    snap_req <= !snap_ack_sync;
  end

  always_ff @(posedge clk) begin
    if (snap_capture) begin
      hold_status <= status;
      hold_errors <= errors;
      hold_counters <= counters;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_fresh <= 1'b0;
      snap_delivered <= 1'b0;
    end else begin
      if (snap_capture) begin
        snap_fresh <= 1'b1;
      end
      if (snap_req && snap_ack_sync && snap_fresh) begin
        snap_delivered <= 1'b1;
      end
    end
  end

  // HANDSHAKE CHECKS
  snap_request_held: assert property (@(posedge clk) snap_req && !snap_ack_sync |=> snap_req);

  snap_hold_stable: assert property (@(posedge clk) snap_req |=> $stable({hold_status, hold_errors, hold_counters}));

  // Checks wait eight cycles after reset is high, so that a random power-up state
  // is not judged before reset has come down the pipeline to this unit
  ctrl_one_action: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (rst_n && apply) |=> (ctrl_ack || ctrl_taken) && !apply);

  // A clearing request is acknowledged only after its snapshot was copied
  clear_ack_after_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (rst_n && ctrl_taken && !ctrl_ack) |=> !ctrl_ack || $past(clear_delivered));

  ctrl_ack_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (rst_n && ctrl_ack && ctrl_req_sync) |=> ctrl_ack);

  ctrl_no_action_in_event: assert property (@(posedge clk) reset_event |-> !apply);

endmodule
