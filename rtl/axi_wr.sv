// Memory write engine
module axi_wr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,

  // pieces from the corner turn
  input  logic         pc_valid,
  output logic         pc_ready,
  input  logic [39:5]  pc_addr,
  // the counts are 12 bits, and the pieces carry zero above them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] pc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // spectrum beats from the reduction, whose pack holds a beat until written
  input  logic         spec_begin,
  input  logic [39:6]  spec_base,
  input  logic         spec_valid,
  output logic         spec_ready,
  output logic         spec_written,
  input  logic [511:0] spec_data,

  // response events
  output logic         piece_bresp,
  output logic         spec_done,
  output logic         wr_error,

  // write address channel
  output logic [3:0]   mem_awid,
  output logic [39:0]  mem_awaddr,
  output logic [7:0]   mem_awlen,
  output logic         mem_awvalid,
  input  logic         mem_awready,

  // write data channel
  output logic [511:0] mem_wdata,
  output logic [63:0]  mem_wstrb,
  output logic         mem_wlast,
  output logic         mem_wvalid,
  input  logic         mem_wready,

  // write response channel
  input  logic [3:0]   mem_bid,
  input  logic [1:0]   mem_bresp,
  input  logic         mem_bvalid,
  output logic         mem_bready
);

  localparam logic [3:0] PIECE_ID = 4'd0;
  localparam logic [3:0] SPEC_ID  = 4'd1;

  logic         skid_valid;
  logic [39:5]  skid_addr;
  logic [191:0] skid_counts;
  logic [191:0] pc_counts;
  logic [39:5]  piece_addr;
  logic [191:0] piece_counts;
  logic         piece_avail;
  logic [39:6]  spec_addr;
  logic [6:0]   spec_count;
  logic         aw_free;
  logic         w_free;
  logic         can_start;
  logic         start_spec;
  logic         start_piece;
  logic         strobe_high;
  logic         strobe_low;
  logic         w_spec;
  logic [191:0] w_counts;
  logic [255:0] w_piece;
  logic         resp_valid;
  logic [3:0]   resp_id;
  logic [1:0]   resp_code;

  assign aw_free = !mem_awvalid || mem_awready;
  assign w_free  = !mem_wvalid || mem_wready;

  // Every write is one beat. Start one only with both channels free, so W
  // never runs ahead of its AW and a spectrum beat never holds W waiting.
  assign can_start   = aw_free && w_free && !hold;
  assign spec_ready  = can_start;
  assign start_spec  = can_start && spec_valid;
  assign piece_avail = skid_valid || pc_valid;
  assign start_piece = can_start && !spec_valid && piece_avail;

  // Keep the 12-bit count of each lane
  for (genvar n = 0; n < 16; n++) begin : g_lane
    assign pc_counts[12*n +: 12] = pc_data[16*n +: 12];
    assign piece_counts[12*n +: 12] = skid_valid ? skid_counts[12*n +: 12] : pc_counts[12*n +: 12];
  end

  // Pick the piece from the skid register first
  assign piece_addr = skid_valid ? skid_addr : pc_addr;
  assign pc_ready   = !skid_valid;

  // Piece skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid  <= 1'b0;
      skid_addr   <= '0;
      skid_counts <= '0;
    end else if (skid_valid) begin
      if (start_piece) begin
        skid_valid <= 1'b0;
      end
    end else if (pc_valid && !start_piece) begin
      skid_valid  <= 1'b1;
      skid_addr   <= pc_addr;
      skid_counts <= pc_counts;
    end
  end

  // Write address channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_awvalid <= 1'b0;
      mem_awid    <= '0;
      mem_awaddr  <= '0;
    end else if (start_spec) begin
      mem_awvalid <= 1'b1;
      mem_awid    <= SPEC_ID;
      mem_awaddr  <= {spec_addr, 6'd0};
    end else if (start_piece) begin
      mem_awvalid <= 1'b1;
      mem_awid    <= PIECE_ID;
      mem_awaddr  <= {piece_addr, 5'd0};
    end else if (mem_awready) begin
      mem_awvalid <= 1'b0;
    end
  end

  assign mem_awlen = 8'd0;

  // Write data channel. A spectrum beat is written from the reduction's pack,
  // which holds it until the handshake, so only a piece needs a data
  // register here; a piece is placed in both halves and strobed in one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wvalid  <= 1'b0;
      w_spec      <= 1'b0;
      w_counts    <= '0;
      strobe_high <= 1'b0;
      strobe_low  <= 1'b0;
    end else if (start_spec) begin
      mem_wvalid  <= 1'b1;
      w_spec      <= 1'b1;
      strobe_high <= 1'b1;
      strobe_low  <= 1'b1;
    end else if (start_piece) begin
      mem_wvalid  <= 1'b1;
      w_spec      <= 1'b0;
      w_counts    <= piece_counts;
      strobe_high <= piece_addr[5];
      strobe_low  <= !piece_addr[5];
    end else if (mem_wready) begin
      mem_wvalid <= 1'b0;
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_wlane
    assign w_piece[16*n +: 16] = {4'd0, w_counts[12*n +: 12]};
  end

  assign mem_wdata    = w_spec ? spec_data : {w_piece, w_piece};
  assign mem_wstrb    = {{32{strobe_high}}, {32{strobe_low}}};
  assign spec_written = mem_wvalid && mem_wready && w_spec;
  assign mem_wlast = 1'b1;

  // Spectrum beat addresses, 64 bytes apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_addr <= '0;
    end else if (spec_begin) begin
      spec_addr <= spec_base;
    end else if (start_spec) begin
      spec_addr <= spec_addr + 34'd1;
    end
  end

  // Register the write response channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_bready <= 1'b0;
      resp_valid <= 1'b0;
      resp_id    <= '0;
      resp_code  <= '0;
    end else begin
      mem_bready <= 1'b1;
      resp_valid <= mem_bvalid && mem_bready;
      resp_id    <= mem_bid;
      resp_code  <= mem_bresp;
    end
  end

  // Count spectrum responses, 128 beats a tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_count <= '0;
    end else if (resp_valid && resp_id == SPEC_ID) begin
      spec_count <= spec_count + 7'd1;
    end
  end

  assign piece_bresp = resp_valid && resp_id == PIECE_ID;
  assign spec_done   = resp_valid && resp_id == SPEC_ID && spec_count == 7'd127;
  assign wr_error    = resp_valid && resp_code != 2'b00;

endmodule
