  // CLOCKS AND RESETS
  // Both resets are low from time 0, so every register starts unknown until reset clears it.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 0.889;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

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
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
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
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // VECTORS
  // The including testbench sets DEPTH and defines fail().
  localparam int INFO_WORDS = 10;
  logic [263:0] in_mem [DEPTH];
  logic [31:0] info [INFO_WORDS];
  int in_ptr = 0;
  int in_end = 0;
  int errors = 0;

  // IN-ORDER FEED
  // Sends in_mem[in_ptr] up to in_end with no idle cycles, and counts output beats. The
  // testbench that wants it defines SGE_TB_IN_ORDER_FEED before the include.
  int out_count = 0;

`ifdef SGE_TB_IN_ORDER_FEED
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
`endif

  // APB MASTER
  // Each access starts right after a pclk edge and returns after the edge that ends it.
  localparam int APB_LIMIT = 200;              // pclk cycles before an access counts as hung

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error,
                            output bit done, output int waited);
    done = 1'b0;
    waited = 0;
    slave_error = 1'b0;
    read_data = '0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        slave_error = apb_pslverr;
        done = 1'b1;
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
          fail($sformatf("APB response unknown at %h", address));
        end
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail("apb_pready unknown");
      end
      waited++;
      if (waited > APB_LIMIT) begin
        fail($sformatf("APB access to %h hangs", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask
