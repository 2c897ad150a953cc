// Detector stream receiver
module ingest_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_en,
  // detector stream
  // Bits 15:12 of lanes 8 to 15 carry neither a count nor a configuration field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] det_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         det_tvalid,
  output logic         det_tready,
  input  logic         det_tuser,
  // FIFO write side
  output logic         push,
  output logic [193:0] push_entry,
  input  logic [3:0]   fifo_level
);
  localparam logic [1:0] ENTRY_FRAME = 2'd0;
  localparam logic [1:0] ENTRY_FRAME_END = 2'd1;
  localparam logic [1:0] ENTRY_CONFIG = 2'd2;
  localparam logic [1:0] ENTRY_ERROR = 2'd3;

  localparam logic [1:0] PACKET_CONFIG = 2'd0;
  localparam logic [1:0] PACKET_DROP_CONFIG = 2'd1;
  localparam logic [1:0] PACKET_FRAME = 2'd2;
  localparam logic [1:0] PACKET_DROP_FRAME = 2'd3;

  logic         beat_valid;
  logic         beat_user;
  logic [191:0] beat_counts;
  logic [31:0]  beat_nibbles;
  logic         first_beat;
  logic [1:0]   packet;
  logic [5:0]   beat_index;
  logic [4:0]   region_x;
  logic [4:0]   region_y;
  logic         skip_ingest;
  logic [9:0]   pixel_last;
  logic [5:0]   frame_last_beat;
  logic         tile_open;
  logic [9:0]   frame_index;
  logic         drop_run;
  logic         beat_is_last;
  logic         config_accept;
  logic         config_drop;
  logic         frame_accept;
  logic         frame_drop;
  logic         config_second;
  logic         frame_continue;
  logic         frame_done;
  logic [1:0]   entry_kind;
  logic [1:0]   error_bits;
  logic [4:0]   level_ahead;

  // Register the stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= det_tvalid & det_tready;
    end
  end

  // Pack the 12-bit counts of all sixteen lanes and the upper bits of lanes 0 to 7
  // Beat data is only read while beat_valid is set, so it has no reset.
  always_ff @(posedge clk) begin
    beat_user <= det_tuser;
    for (int lane = 0; lane < 16; lane++) begin
      beat_counts[12 * lane +: 12] <= det_tdata[16 * lane +: 12];
    end
    for (int lane = 0; lane < 8; lane++) begin
      beat_nibbles[4 * lane +: 4] <= det_tdata[16 * lane + 12 +: 4];
    end
  end

  // Classify the beat
  assign beat_is_last = first_beat ? (frame_last_beat == 6'd0) : (beat_index == frame_last_beat);
  assign config_accept = beat_valid & first_beat & beat_user & !tile_open;
  assign config_drop = beat_valid & first_beat & beat_user & tile_open;
  assign frame_accept = beat_valid & first_beat & !beat_user & tile_open;
  assign frame_drop = beat_valid & first_beat & !beat_user & !tile_open;
  assign config_second = beat_valid & !first_beat & (packet == PACKET_CONFIG);
  assign frame_continue = beat_valid & !first_beat & (packet == PACKET_FRAME);
  assign frame_done = (frame_accept | frame_continue) & beat_is_last;

  // Build the FIFO entry
  always_comb begin
    push = 1'b0;
    entry_kind = ENTRY_FRAME;
    error_bits = 2'b00;
    if (config_accept || config_second) begin
      push = 1'b1;
      entry_kind = ENTRY_CONFIG;
    end else if (frame_accept || frame_continue) begin
      push = 1'b1;
      entry_kind = beat_is_last ? ENTRY_FRAME_END : ENTRY_FRAME;
    end else if (config_drop) begin
      push = 1'b1;
      entry_kind = ENTRY_ERROR;
      error_bits = 2'b01;
    end else if (frame_drop && !drop_run) begin
      push = 1'b1;
      entry_kind = ENTRY_ERROR;
      error_bits = 2'b10;
    end
  end

  // A configuration beat carries its upper lane bits in place of the counts of
  // lanes 9 to 11, which no configuration field uses.
  always_comb begin
    push_entry[193:192] = entry_kind;
    push_entry[191:0] = beat_counts;
    if (entry_kind == ENTRY_CONFIG) begin
      push_entry[139:108] = beat_nibbles;
    end
    if (entry_kind == ENTRY_ERROR) begin
      push_entry[1:0] = error_bits;
    end
  end

  // Track packets and the tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat <= 1'b1;
      packet <= PACKET_DROP_FRAME;
      beat_index <= '0;
      region_x <= '0;
      region_y <= '0;
      skip_ingest <= 1'b0;
      tile_open <= 1'b0;
      frame_index <= '0;
      drop_run <= 1'b0;
    end else begin
      if (beat_valid) begin
        if (first_beat) begin
          beat_index <= 6'd1;
          if (beat_user) begin
            first_beat <= 1'b0;
            packet <= tile_open ? PACKET_DROP_CONFIG : PACKET_CONFIG;
          end else begin
            first_beat <= (frame_last_beat == 6'd0);
            packet <= tile_open ? PACKET_FRAME : PACKET_DROP_FRAME;
          end
        end else begin
          beat_index <= beat_index + 6'd1;
          if ((packet == PACKET_CONFIG) || (packet == PACKET_DROP_CONFIG) || beat_is_last) begin
            first_beat <= 1'b1;
          end
        end
      end

      if (config_accept) begin
        region_x <= beat_counts[4:0];
        region_y <= beat_counts[9:5];
        skip_ingest <= beat_counts[104];
        drop_run <= 1'b0;
      end

      if (frame_drop) begin
        drop_run <= 1'b1;
      end

      if (config_second) begin
        tile_open <= !skip_ingest;
        frame_index <= '0;
      end else if (frame_done) begin
        frame_index <= frame_index + 10'd1;
        if (frame_index == 10'd1023) begin
          tile_open <= 1'b0;
        end
      end
    end
  end

  // Derive the frame length from the region
  // Before any configuration the region is 1x1, so every beat starts a packet.
  assign pixel_last = 10'(region_x * region_y) + 10'(region_x) + 10'(region_y);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_last_beat <= '0;
    end else begin
      frame_last_beat <= 6'(pixel_last >> 4);
    end
  end

  // Hold off the stream one beat ahead of a full FIFO
  assign level_ahead = 5'(fifo_level) + 5'(beat_valid) + 5'(det_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_tready <= 1'b0;
    end else begin
      det_tready <= !bist_en && (level_ahead <= 5'd11);
    end
  end

endmodule
