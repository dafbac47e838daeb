// APB registers with their crossings between pclk and clk.
module sge_regs (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic        ctrl_enable,
  output logic        clear_errors,
  input  logic [10:0] status,
  input  logic [7:0]  errors,
  input  logic        count_pair,
  input  logic        count_compute,
  input  logic        count_busy,
  input  logic        count_window,
  input  logic [3:0]  count_stall
);

  logic             ctrl_req;
  logic             ctrl_req_sync;
  logic [2:0]       ctrl_word;
  logic             ctrl_ack;
  logic             ctrl_ack_sync;
  logic             reset_event;
  logic             reset_event_sync;
  logic             reset_ack;
  logic             reset_ack_sync;
  logic             snap_req;
  logic             snap_req_sync;
  logic             snap_ack;
  logic             snap_ack_sync;
  logic [10:0]      hold_status;
  logic [7:0]       hold_errors;
  logic [7:0][31:0] hold_counters;

  // APB SIDE
  sge_regs_apb u_apb (
    .pclk(pclk),
    .prst_n(prst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ctrl_req(ctrl_req),
    .ctrl_word(ctrl_word),
    .ctrl_ack_sync(ctrl_ack_sync),
    .reset_event_sync(reset_event_sync),
    .reset_ack(reset_ack),
    .snap_req_sync(snap_req_sync),
    .snap_ack(snap_ack),
    .hold_status(hold_status),
    .hold_errors(hold_errors),
    .hold_counters(hold_counters)
  );

  // INTO PCLK
  sge_sync u_sync_ctrl_ack (
    .clk(pclk),
    .async_in(ctrl_ack),
    .sync_out(ctrl_ack_sync)
  );

  sge_sync u_sync_reset_event (
    .clk(pclk),
    .async_in(reset_event),
    .sync_out(reset_event_sync)
  );

  sge_sync u_sync_snap_req (
    .clk(pclk),
    .async_in(snap_req),
    .sync_out(snap_req_sync)
  );

  // INTO CLK
  sge_sync u_sync_ctrl_req (
    .clk(clk),
    .async_in(ctrl_req),
    .sync_out(ctrl_req_sync)
  );

  sge_sync u_sync_reset_ack (
    .clk(clk),
    .async_in(reset_ack),
    .sync_out(reset_ack_sync)
  );

  sge_sync u_sync_snap_ack (
    .clk(clk),
    .async_in(snap_ack),
    .sync_out(snap_ack_sync)
  );

  // CORE SIDE
  sge_regs_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .status(status),
    .errors(errors),
    .count_pair(count_pair),
    .count_compute(count_compute),
    .count_busy(count_busy),
    .count_window(count_window),
    .count_stall(count_stall),
    .ctrl_req_sync(ctrl_req_sync),
    .ctrl_word(ctrl_word),
    .ctrl_ack(ctrl_ack),
    .ctrl_enable(ctrl_enable),
    .clear_errors(clear_errors),
    .reset_event(reset_event),
    .reset_ack_sync(reset_ack_sync),
    .snap_req(snap_req),
    .snap_ack_sync(snap_ack_sync),
    .hold_status(hold_status),
    .hold_errors(hold_errors),
    .hold_counters(hold_counters)
  );

endmodule
