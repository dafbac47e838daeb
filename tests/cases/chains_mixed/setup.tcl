set scan_chains {
  clk {scan_in[10] scan_in[11]}
  pclk {scan_in[15]}
}
