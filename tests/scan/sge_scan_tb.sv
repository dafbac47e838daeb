`timescale 1ns/1ps

module sge_scan_tb;

  localparam int DEPTH = 65536;
  localparam real HALF_PERIOD_NS = 5.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic [15:0] pattern [DEPTH];
  int          cycles;

  sge_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (256'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tready (1'b0),
    .m_axis_tvalid (),
    .m_axis_tdata  (),
    .m_axis_tlast  ()
  );

  // PATTERN
  task automatic read_pattern(input string path);
    int          file;
    logic [15:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    cycles = 0;
    while (cycles < DEPTH && $fscanf(file, "%b\n", word) == 1) begin
      pattern[cycles] = word;
      cycles++;
    end
    $fclose(file);
    if (cycles == 0) begin
      $fatal(1, "%s holds no pattern", path);
    end
  endtask

  // SHIFT
  // Both clocks run at 10 ns and rise together. scan_out is recorded in the
  // middle of the low phase, before the next bit is driven, so line j of the
  // record follows the j-th rising edge.
  initial begin
    string pattern_path;
    string samples_path;
    int    samples;

    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("samples=%s", samples_path)) begin
      $fatal(1, "+pattern= and +samples= are required");
    end
    read_pattern(pattern_path);
    samples = $fopen(samples_path, "w");
    if (samples == 0) begin
      $fatal(1, "cannot write %s", samples_path);
    end

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #(HALF_PERIOD_NS / 2);
      $fdisplay(samples, "%b", scan_out);
      if (cycle < cycles) begin
        scan_in = pattern[cycle];
      end
      #(HALF_PERIOD_NS / 2);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      pclk = 1'b0;
    end

    $fclose(samples);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
