`timescale 1ns/1ps

module sge_compare_monitor (
  input logic         clk,
  input logic         pclk,
  input logic         rst_n,
  input logic         presetn,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic         s_axis_tlast,
  input logic [255:0] m_axis_tdata,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready,
  input logic         m_axis_tlast,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);

  longint clk_edges = 0;
  longint pclk_edges = 0;
  int trace = 0;
  string trace_name;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) begin
      trace_name = "trace.txt";
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "cannot open %s", trace_name);
    end
  end

  // RESETS
  always @(rst_n) begin
    if (trace != 0) $fdisplay(trace, "clk %0d rst_n %b", clk_edges, rst_n);
  end

  always @(presetn) begin
    if (trace != 0) $fdisplay(trace, "pclk %0d presetn %b", pclk_edges, presetn);
  end

  // STREAMS
  // Sampled from processes that wait on the edge, which see every value as it stood just
  // before the edge. An always block here sees the bench's nonblocking APB writes already
  // done, as the simulator runs it after them.
  initial forever begin
    @(posedge clk);
    if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b0) begin
      $fdisplay(trace, "clk %0d in ready %b last %b", clk_edges, s_axis_tready, s_axis_tlast);
    end
    if (m_axis_tvalid !== 1'b0 && m_axis_tready === 1'b1) begin
      $fdisplay(trace, "clk %0d out valid %b last %b data %h", clk_edges, m_axis_tvalid,
                m_axis_tlast, m_axis_tdata);
    end
    clk_edges++;
  end

  // APB
  initial forever begin
    @(posedge pclk);
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b0) begin
      $fdisplay(trace, "pclk %0d apb %s %h ready %b pslverr %b data %h", pclk_edges,
                apb_pwrite ? "write" : "read ", apb_paddr, apb_pready, apb_pslverr,
                apb_pwrite ? 32'h0 : apb_prdata);
    end
    pclk_edges++;
  end

  final begin
    if (trace != 0) begin
      $fdisplay(trace, "end clk %0d pclk %0d", clk_edges, pclk_edges);
      $fclose(trace);
    end
  end

endmodule
