// Single-port 256 x 32 SRAM behind the kit's macro pins, clocked only when accessed.
module sge_sram_256x32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic ram_clk;

  // The macro's view charges its clock pin on every edge, so the macro is
  // clocked only in cycles that read or write it
  sge_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
