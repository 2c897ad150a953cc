// Kiowa-SSB top level
module ssb_top (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ingest_clk,
  input  logic         ingest_rst_n,

  // TAP
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,

  // detector stream; tlast is ignored, beats are counted instead
  input  logic [255:0] det_tdata,
  input  logic         det_tvalid,
  output logic         det_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         det_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         det_tuser,

  // memory write address channel
  output logic [3:0]   mem_awid,
  output logic [39:0]  mem_awaddr,
  output logic [7:0]   mem_awlen,
  output logic         mem_awvalid,
  input  logic         mem_awready,

  // memory write data channel
  output logic [511:0] mem_wdata,
  output logic [63:0]  mem_wstrb,
  output logic         mem_wlast,
  output logic         mem_wvalid,
  input  logic         mem_wready,

  // memory write response channel
  input  logic [3:0]   mem_bid,
  input  logic [1:0]   mem_bresp,
  input  logic         mem_bvalid,
  output logic         mem_bready,

  // memory read address channel
  output logic [3:0]   mem_arid,
  output logic [39:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic         mem_arvalid,
  input  logic         mem_arready,

  // memory read data channel
  input  logic [3:0]   mem_rid,
  input  logic [511:0] mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,
  input  logic         mem_rvalid,
  output logic         mem_rready,

  // status stream
  output logic [63:0]  sts_tdata,
  output logic         sts_tvalid,
  input  logic         sts_tready,
  output logic         sts_tlast,

  // scan; chains 0 to 7 are the top's own and are stitched after synthesis
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // resets
  logic               core_rst_n;
  logic               ingest_rst_sync_n;
  logic               core_rst_ingest_n;
  logic [1:0]         part_rst_q;

  // ingest path to the core
  logic               cfg_push;
  ssb_pkg::tile_cfg_t cfg_fields;
  logic               cfg_room;
  logic               ing_tile_issued;
  logic [4:0]         ing_error;
  logic               pc_valid;
  logic               pc_ready;
  // pieces are 32-byte aligned, so the low address bits are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0]        pc_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0]       pc_data;

  // tile control
  logic               tile_start;
  logic               tile_start_toggle;
  logic [3:0][8:0]    tile_stacks;
  logic [5:0]         cfg_center_x;
  logic [5:0]         cfg_center_y;
  logic [9:0]         cfg_q_step;
  logic [31:0]        cfg_radius_sq;
  logic [23:0]        cfg_defocus;
  logic [23:0]        cfg_astig_re;
  logic [23:0]        cfg_astig_im;
  logic [3:0]         tile_done;
  logic               read_start;
  logic [28:0]        read_page;
  logic [4:0]         read_region_x;
  logic [4:0]         read_region_y;
  logic               red_start;
  logic [39:6]        red_base;
  logic               red_reads_done;
  logic               msg_push;
  logic [3:0]         msg_type;
  logic [58:0]        msg_body;

  // memory engines, deal and reduction
  logic               piece_bresp;
  logic               spec_done;
  logic               wr_error;
  logic               rd_error;
  logic               row_room;
  logic               row_valid;
  logic [1:0]         row_part;
  logic               row_last;
  logic [9:0]         row_pixel;
  logic               spec_valid;
  logic               spec_ready;
  logic               spec_written;
  logic [511:0]       spec_data;

  // partition buses
  logic [3:0]         stk_valid;
  logic [127:0]       stk_data;
  logic [3:0]         stk_last;
  logic [3:0][9:0]    stk_pixel;
  logic [3:0]         stk_ready;
  logic               red_rd;
  logic [9:0]         red_addr;
  logic [3:0][63:0]   red_data;

  // memory BIST and TAP
  logic               mbist_enable;
  logic               mbist_enable_sync;
  logic               start_toggle;
  logic [31:0]        pause_cycles;
  logic               bist_en;
  logic               ingest_bist_en;
  logic               bist_we;
  logic               bist_re;
  logic               bist_data;
  logic               bist_clr;
  logic [7:0]         bist_addr;
  logic [7:0]         turn_fail;
  logic [3:0][5:0]    part_fail;
  logic               bist_done;
  logic               bist_busy;
  logic               bist_fail;
  logic [31:0]        bist_fail_map;
  logic               bist_done_event;

  // Synchronize the resets
  // The core reset is also synchronized into the ingest domain. The ingest
  // reset stops only the receiver, so the core domain needs no copy of it.
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ingest_reset (
    .clk       (ingest_clk),
    .rst_n_in  (ingest_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ingest_rst_sync_n)
  );

  reset_sync u_core_reset_ingest (
    .clk       (ingest_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_ingest_n)
  );

  // Register the partition reset twice, so it crosses the top in its own cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      part_rst_q <= '0;
    end else begin
      part_rst_q <= {part_rst_q[0], 1'b1};
    end
  end

  // Ingest: receiver, FIFO, configuration parser and corner turn
  ingest_path u_ingest (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ingest_clk        (ingest_clk),
    .ingest_rst_n      (ingest_rst_sync_n),
    .core_rst_ingest_n (core_rst_ingest_n),
    .test_mode         (test_mode),
    .det_tdata         (det_tdata),
    .det_tvalid        (det_tvalid),
    .det_tready        (det_tready),
    .det_tuser         (det_tuser),
    .cfg_push          (cfg_push),
    .cfg_fields        (cfg_fields),
    .cfg_room          (cfg_room),
    .tile_start_toggle (tile_start_toggle),
    .ing_tile_issued   (ing_tile_issued),
    .ing_error         (ing_error),
    .pc_valid          (pc_valid),
    .pc_ready          (pc_ready),
    .pc_addr           (pc_addr),
    .pc_data           (pc_data),
    .bist_en           (ingest_bist_en),
    .bist_we           (bist_we),
    .bist_re           (bist_re),
    .bist_data         (bist_data),
    .bist_clr          (bist_clr),
    .bist_addr         (bist_addr),
    .bist_fail         (turn_fail)
  );

  // Tile sequencing
  tile_ctrl u_tile (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (mbist_enable_sync),
    .cfg_push        (cfg_push),
    .cfg_fields      (cfg_fields),
    .cfg_room        (cfg_room),
    .ing_tile_issued (ing_tile_issued),
    .ing_error       (ing_error),
    .piece_accept    (pc_valid && pc_ready),
    .piece_bresp     (piece_bresp),
    .tile_start      (tile_start),
    .start_toggle    (tile_start_toggle),
    .tile_stacks     (tile_stacks),
    .cfg_center_x    (cfg_center_x),
    .cfg_center_y    (cfg_center_y),
    .cfg_q_step      (cfg_q_step),
    .cfg_radius_sq   (cfg_radius_sq),
    .cfg_defocus     (cfg_defocus),
    .cfg_astig_re    (cfg_astig_re),
    .cfg_astig_im    (cfg_astig_im),
    .tile_done       (tile_done),
    .read_start      (read_start),
    .read_page       (read_page),
    .read_region_x   (read_region_x),
    .read_region_y   (read_region_y),
    .red_start       (red_start),
    .red_base        (red_base),
    .red_reads_done  (red_reads_done),
    .spec_done       (spec_done),
    .wr_error        (wr_error),
    .rd_error        (rd_error),
    .bist_done       (bist_done_event),
    .bist_fail_map   (bist_fail_map),
    .msg_push        (msg_push),
    .msg_type        (msg_type),
    .msg_body        (msg_body)
  );

  // Piece and spectrum writes
  axi_wr u_wr (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hold         (mbist_enable_sync),
    .pc_valid     (pc_valid),
    .pc_ready     (pc_ready),
    .pc_addr      (pc_addr[39:5]),
    .pc_data      (pc_data),
    .spec_begin   (red_start),
    .spec_base    (red_base),
    .spec_valid   (spec_valid),
    .spec_ready   (spec_ready),
    .spec_written (spec_written),
    .spec_data    (spec_data),
    .piece_bresp  (piece_bresp),
    .spec_done    (spec_done),
    .wr_error     (wr_error),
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
    .mem_bready   (mem_bready)
  );

  // Stack reads, by the partitions' row credits
  axi_rd u_rd (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hold        (mbist_enable_sync),
    .start       (read_start),
    .stack_page  (read_page),
    .region_x    (read_region_x),
    .region_y    (read_region_y),
    .stk_ready   (stk_ready),
    .row_room    (row_room),
    .row_valid   (row_valid),
    .row_part    (row_part),
    .row_last    (row_last),
    .row_pixel   (row_pixel),
    .rd_error    (rd_error),
    .mem_arid    (mem_arid),
    .mem_araddr  (mem_araddr),
    .mem_arlen   (mem_arlen),
    .mem_arvalid (mem_arvalid),
    .mem_arready (mem_arready),
    .mem_rid     (mem_rid),
    .mem_rlast   (mem_rlast),
    .mem_rresp   (mem_rresp),
    .mem_rvalid  (mem_rvalid),
    .mem_rready  (mem_rready)
  );

  // Rows to partition beats, the read data landing in the deal's holding register
  deal u_deal (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .row_valid (row_valid),
    .row_data  (mem_rdata),
    .row_part  (row_part),
    .row_last  (row_last),
    .row_pixel (row_pixel),
    .row_room  (row_room),
    .stk_valid (stk_valid),
    .stk_data  (stk_data),
    .stk_last  (stk_last),
    .stk_pixel (stk_pixel)
  );

  // Sum of the four partial spectra
  reduce u_reduce (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (red_start),
    .reads_done   (red_reads_done),
    .red_rd       (red_rd),
    .red_addr     (red_addr),
    .red_data     (red_data),
    .spec_valid   (spec_valid),
    .spec_ready   (spec_ready),
    .spec_written (spec_written),
    .spec_data    (spec_data)
  );

  // Status stream
  status_tx u_status (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .msg_push   (msg_push),
    .msg_type   (msg_type),
    .msg_body   (msg_body),
    .sts_tdata  (sts_tdata),
    .sts_tvalid (sts_tvalid),
    .sts_tready (sts_tready),
    .sts_tlast  (sts_tlast)
  );

  // Memory BIST, enabled from the TAP
  // The enable is a static TAP register, so its synchronizer is not cleared
  // by the core reset: a core reset while it is set must not open det_tready.
  sync_2ff #(.WIDTH(1)) u_enable_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mbist_enable),
    .q     (mbist_enable_sync)
  );

  // Hold ingest off while the enable is set, also through a core reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ingest_bist_en <= 1'b1;
    end else begin
      ingest_bist_en <= bist_en | mbist_enable_sync;
    end
  end

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ctrl_enable  (mbist_enable_sync),
    .start_toggle (start_toggle),
    .pause_cycles (pause_cycles),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_data    (bist_data),
    .bist_clr     (bist_clr),
    .bist_addr    (bist_addr),
    .fail_map     ({part_fail, turn_fail}),
    .done         (bist_done),
    .busy         (bist_busy),
    .fail         (bist_fail),
    .fail_map_q   (bist_fail_map),
    .done_event   (bist_done_event)
  );

  jtag_tap u_tap (
    .tck          (jtag_tck),
    .trst_n       (jtag_trst_n),
    .tms          (jtag_tms),
    .tdi          (jtag_tdi),
    .tdo          (jtag_tdo),
    .mbist_enable (mbist_enable),
    .start_toggle (start_toggle),
    .pause_cycles (pause_cycles),
    .done         (bist_done),
    .fail         (bist_fail),
    .busy         (bist_busy),
    .fail_map     (bist_fail_map)
  );

  // Partitions, stack s to partition s mod 4
  ssb_part u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_q[1]),
    .stk_data      (stk_data),
    .stk_valid     (stk_valid[0]),
    .stk_ready     (stk_ready[0]),
    .stk_last      (stk_last[0]),
    .stk_pixel     (stk_pixel[0]),
    .cfg_center_x  (cfg_center_x),
    .cfg_center_y  (cfg_center_y),
    .cfg_q_step    (cfg_q_step),
    .cfg_radius_sq (cfg_radius_sq),
    .cfg_defocus   (cfg_defocus),
    .cfg_astig_re  (cfg_astig_re),
    .cfg_astig_im  (cfg_astig_im),
    .tile_start    (tile_start),
    .tile_stacks   (tile_stacks[0]),
    .tile_done     (tile_done[0]),
    .red_rd        (red_rd),
    .red_addr      (red_addr),
    .red_data      (red_data[0]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clr      (bist_clr),
    .bist_fail     (part_fail[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  ssb_part u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_q[1]),
    .stk_data      (stk_data),
    .stk_valid     (stk_valid[1]),
    .stk_ready     (stk_ready[1]),
    .stk_last      (stk_last[1]),
    .stk_pixel     (stk_pixel[1]),
    .cfg_center_x  (cfg_center_x),
    .cfg_center_y  (cfg_center_y),
    .cfg_q_step    (cfg_q_step),
    .cfg_radius_sq (cfg_radius_sq),
    .cfg_defocus   (cfg_defocus),
    .cfg_astig_re  (cfg_astig_re),
    .cfg_astig_im  (cfg_astig_im),
    .tile_start    (tile_start),
    .tile_stacks   (tile_stacks[1]),
    .tile_done     (tile_done[1]),
    .red_rd        (red_rd),
    .red_addr      (red_addr),
    .red_data      (red_data[1]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clr      (bist_clr),
    .bist_fail     (part_fail[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  ssb_part u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_q[1]),
    .stk_data      (stk_data),
    .stk_valid     (stk_valid[2]),
    .stk_ready     (stk_ready[2]),
    .stk_last      (stk_last[2]),
    .stk_pixel     (stk_pixel[2]),
    .cfg_center_x  (cfg_center_x),
    .cfg_center_y  (cfg_center_y),
    .cfg_q_step    (cfg_q_step),
    .cfg_radius_sq (cfg_radius_sq),
    .cfg_defocus   (cfg_defocus),
    .cfg_astig_re  (cfg_astig_re),
    .cfg_astig_im  (cfg_astig_im),
    .tile_start    (tile_start),
    .tile_stacks   (tile_stacks[2]),
    .tile_done     (tile_done[2]),
    .red_rd        (red_rd),
    .red_addr      (red_addr),
    .red_data      (red_data[2]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clr      (bist_clr),
    .bist_fail     (part_fail[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  ssb_part u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_q[1]),
    .stk_data      (stk_data),
    .stk_valid     (stk_valid[3]),
    .stk_ready     (stk_ready[3]),
    .stk_last      (stk_last[3]),
    .stk_pixel     (stk_pixel[3]),
    .cfg_center_x  (cfg_center_x),
    .cfg_center_y  (cfg_center_y),
    .cfg_q_step    (cfg_q_step),
    .cfg_radius_sq (cfg_radius_sq),
    .cfg_defocus   (cfg_defocus),
    .cfg_astig_re  (cfg_astig_re),
    .cfg_astig_im  (cfg_astig_im),
    .tile_start    (tile_start),
    .tile_stacks   (tile_stacks[3]),
    .tile_done     (tile_done[3]),
    .red_rd        (red_rd),
    .red_addr      (red_addr),
    .red_data      (red_data[3]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clr      (bist_clr),
    .bist_fail     (part_fail[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[7:0] = '0;

endmodule
