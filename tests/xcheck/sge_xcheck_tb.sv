`timescale 1ns/1ps
`define SGE_TB_IN_ORDER_FEED

module sge_xcheck_tb;

  localparam int DEPTH = 1024;

  `include "../sge_tb_harness.svh"

  // CHECKS
  task automatic fail(input string message);
    errors++;
    $display("%t: %s", $realtime, message);
  endtask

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

  initial begin
    logic [31:0] read_data;
    bit slave_error;
    bit done;
    int apb_waited;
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
    apb_access(1'b0, 12'h000, '0, read_data, slave_error, done, apb_waited);
    if (!done || slave_error || read_data !== 32'h5C6E0103) begin
      fail($sformatf("ID read: done %b pslverr %b data %h", done, slave_error, read_data));
    end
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
      $error("%0d errors", errors);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
