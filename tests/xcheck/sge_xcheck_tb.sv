`timescale 1ns/1ps

module sge_xcheck_tb;

  localparam int DEPTH = 1024;

  // CLOCKS AND RESETS
  // Both resets are low from time 0, so every register starts unknown and only reset clears it.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.4445 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  // DESIGN
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  sge_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h000),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // CHECKS
  int errors = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;

  always @(posedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        errors++;
        if (errors < 20) begin
          $display("%t: unknown stream control: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast);
        end
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        errors++;
        if (errors < 20) begin
          $display("%t: unknown APB control: apb_pready %b apb_pslverr %b", $realtime, apb_pready,
                   apb_pslverr);
        end
      end
    end
  end

  // STIMULUS
  logic [263:0] in_mem [DEPTH];
  logic [31:0] info [10];
  int in_ptr = 0;
  int in_end = 0;
  int out_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        in_ptr++;
      end
      if (!(s_axis_tvalid && !s_axis_tready)) begin
        s_axis_tvalid <= in_ptr < in_end;
        s_axis_tdata <= in_mem[in_ptr][255:0];
        s_axis_tlast <= in_mem[in_ptr][256];
      end
      if (m_axis_tvalid === 1'b1) begin
        out_count++;
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // reset acts at the first edges of each clock
    repeat (4) @(posedge clk);
    core_checked = 1'b1;
    repeat (2) @(posedge pclk);
    apb_checked = 1'b1;
    repeat (4) @(posedge pclk);
    #0.2;
    rst_n = 1'b1;
    presetn = 1'b1;

    // idle, then one APB read and one small window
    repeat (200) @(posedge clk);
    @(posedge pclk);
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    $readmemh("tests/cases/dr1_one_slot.in.hex", in_mem);
    $readmemh("tests/cases/dr1_one_slot.info.hex", info);
    in_end = int'(info[0]);
    for (int waited = 0; waited < 20000 && out_count < int'(info[1]); waited++) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);

    $display("%0d clk and %0d pclk samples after reset, %0d beats out", core_samples, apb_samples,
             out_count);
    if (out_count != int'(info[1])) begin
      $display("the window did not complete");
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown control outputs", errors);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
