set scan_chains {clk {scan_in[0] scan_in[1]}}
