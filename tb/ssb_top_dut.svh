// Outputs and hook-up of ssb_top

  // Outputs
  wire          jtag_tdo;
  wire          det_tready;
  wire  [3:0]   mem_awid;
  wire  [39:0]  mem_awaddr;
  wire  [7:0]   mem_awlen;
  wire          mem_awvalid;
  wire  [511:0] mem_wdata;
  wire  [63:0]  mem_wstrb;
  wire          mem_wlast;
  wire          mem_wvalid;
  wire          mem_bready;
  wire  [3:0]   mem_arid;
  wire  [39:0]  mem_araddr;
  wire  [7:0]   mem_arlen;
  wire          mem_arvalid;
  wire          mem_rready;
  wire  [63:0]  sts_tdata;
  wire          sts_tvalid;
  wire          sts_tlast;
  wire  [39:0]  scan_out;

  // Design under test
  // Each bench declares the clocks and inputs itself, because it drives them
  // from its own start values.
  ssb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ingest_clk   (ingest_clk),
    .ingest_rst_n (ingest_rst_n),
    .jtag_tck     (jtag_tck),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .det_tdata    (det_tdata),
    .det_tvalid   (det_tvalid),
    .det_tready   (det_tready),
    .det_tlast    (det_tlast),
    .det_tuser    (det_tuser),
    .mem_awid     (mem_awid),
    .mem_awaddr   (mem_awaddr),
    .mem_awlen    (mem_awlen),
    .mem_awvalid  (mem_awvalid),
    .mem_awready  (mem_awready),
    .mem_wdata    (mem_wdata),
    .mem_wstrb    (mem_wstrb),
    .mem_wlast    (mem_wlast),
    .mem_wvalid   (mem_wvalid),
    .mem_wready   (mem_wready),
    .mem_bid      (mem_bid),
    .mem_bresp    (mem_bresp),
    .mem_bvalid   (mem_bvalid),
    .mem_bready   (mem_bready),
    .mem_arid     (mem_arid),
    .mem_araddr   (mem_araddr),
    .mem_arlen    (mem_arlen),
    .mem_arvalid  (mem_arvalid),
    .mem_arready  (mem_arready),
    .mem_rid      (mem_rid),
    .mem_rdata    (mem_rdata),
    .mem_rresp    (mem_rresp),
    .mem_rlast    (mem_rlast),
    .mem_rvalid   (mem_rvalid),
    .mem_rready   (mem_rready),
    .sts_tdata    (sts_tdata),
    .sts_tvalid   (sts_tvalid),
    .sts_tready   (sts_tready),
    .sts_tlast    (sts_tlast),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
