`timescale 1ns/1ps

// The bench under comparison: the testbench, or the latency bench
`ifndef SGE_COMPARE_BENCH
`define SGE_COMPARE_BENCH sge_tb
`endif

module sge_compare_tb;

  `SGE_COMPARE_BENCH bench ();

  sge_compare_monitor monitor (
    .clk(bench.clk),
    .pclk(bench.pclk),
    .rst_n(bench.rst_n),
    .presetn(bench.presetn),
    .s_axis_tvalid(bench.s_axis_tvalid),
    .s_axis_tready(bench.s_axis_tready),
    .s_axis_tlast(bench.s_axis_tlast),
    .m_axis_tdata(bench.m_axis_tdata),
    .m_axis_tvalid(bench.m_axis_tvalid),
    .m_axis_tready(bench.m_axis_tready),
    .m_axis_tlast(bench.m_axis_tlast),
    .apb_psel(bench.apb_psel),
    .apb_penable(bench.apb_penable),
    .apb_pwrite(bench.apb_pwrite),
    .apb_paddr(bench.apb_paddr),
    .apb_prdata(bench.apb_prdata),
    .apb_pready(bench.apb_pready),
    .apb_pslverr(bench.apb_pslverr)
  );

endmodule
