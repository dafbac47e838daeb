set scan_chains {pclk {scan_in[15]}}
