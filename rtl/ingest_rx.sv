// Detector stream receiver
module ingest_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         bist_en,
  input  logic         tile_start_toggle,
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

  logic         track_rst_q;
  logic         track_rst_n;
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
  logic         marker_due;
  logic         beat_is_last;
  logic         config_accept;
  logic         config_drop;
  logic         frame_accept;
  logic         frame_drop;
  logic         config_second;
  logic         frame_continue;
  logic         frame_done;
  logic         marker_push;
  logic [1:0]   entry_kind;
  logic [2:0]   error_bits;
  logic         first_next;
  logic [1:0]   packet_next;
  logic [5:0]   beat_index_next;
  logic         skip_next;
  logic         open_next;
  logic [9:0]   frame_index_next;
  logic         start_seen;
  logic         start_edge;
  logic         waiting;
  logic         waiting_next;
  logic         ahead_last_beat;
  logic         ahead_tile_end;
  logic         hold_idle;
  logic         hold_first;
  logic         hold_continue;
  logic         hold_ahead;
  logic [4:0]   level_ahead;

  // Delay the reset of the tracking state
  // The tracking state leaves reset one cycle after det_tready, and only once
  // det_tready is low, so a beat that the port takes at the edge where the reset
  // is first seen is still classified and pushed. The copy is a plain register,
  // so the state below sees the reset change only on a clock edge.
  always_ff @(posedge clk) begin
    track_rst_q <= rst_n;
  end

  assign track_rst_n = track_rst_q | det_tready;

  // Register the stream
  always_ff @(posedge clk) begin
    if (!track_rst_n) begin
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

  // Mark the reset boundary ahead of any new beat
  // No beat is in hand while the marker is due, because det_tready stays low
  // until the marker has been pushed.
  assign marker_push = marker_due & track_rst_n & (fifo_level <= 4'd11);

  // Build the FIFO entry
  always_comb begin
    push = 1'b0;
    entry_kind = ENTRY_FRAME;
    error_bits = 3'b000;
    if (marker_push) begin
      push = 1'b1;
      entry_kind = ENTRY_ERROR;
      error_bits = 3'b100;
    end else if (config_accept || config_second) begin
      push = 1'b1;
      entry_kind = ENTRY_CONFIG;
    end else if (frame_accept || frame_continue) begin
      push = 1'b1;
      entry_kind = beat_is_last ? ENTRY_FRAME_END : ENTRY_FRAME;
    end else if (config_drop) begin
      push = 1'b1;
      entry_kind = ENTRY_ERROR;
      error_bits = 3'b001;
    end else if (frame_drop && !drop_run) begin
      push = 1'b1;
      entry_kind = ENTRY_ERROR;
      error_bits = 3'b010;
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
      push_entry[2:0] = error_bits;
    end
  end

  // Follow the packet and the tile through the beat in hand
  always_comb begin
    first_next = first_beat;
    packet_next = packet;
    beat_index_next = beat_index;
    if (beat_valid) begin
      if (first_beat) begin
        beat_index_next = 6'd1;
        if (beat_user) begin
          first_next = 1'b0;
          packet_next = tile_open ? PACKET_DROP_CONFIG : PACKET_CONFIG;
        end else begin
          first_next = (frame_last_beat == 6'd0);
          packet_next = tile_open ? PACKET_FRAME : PACKET_DROP_FRAME;
        end
      end else begin
        beat_index_next = beat_index + 6'd1;
        if ((packet == PACKET_CONFIG) || (packet == PACKET_DROP_CONFIG) || beat_is_last) begin
          first_next = 1'b1;
        end
      end
    end
  end

  always_comb begin
    skip_next = config_accept ? beat_counts[104] : skip_ingest;
    open_next = tile_open;
    frame_index_next = frame_index;
    if (config_second) begin
      open_next = !skip_ingest;
      frame_index_next = '0;
    end else if (frame_done) begin
      frame_index_next = frame_index + 10'd1;
      if (frame_index == 10'd1023) begin
        open_next = 1'b0;
      end
    end
  end

  // Track packets and the tile
  always_ff @(posedge clk) begin
    if (!track_rst_n) begin
      first_beat <= 1'b1;
      packet <= PACKET_DROP_FRAME;
      beat_index <= '0;
      region_x <= '0;
      region_y <= '0;
      skip_ingest <= 1'b0;
      tile_open <= 1'b0;
      frame_index <= '0;
      drop_run <= 1'b0;
      marker_due <= 1'b1;
    end else begin
      first_beat <= first_next;
      packet <= packet_next;
      beat_index <= beat_index_next;
      skip_ingest <= skip_next;
      tile_open <= open_next;
      frame_index <= frame_index_next;

      if (config_accept) begin
        region_x <= beat_counts[4:0];
        region_y <= beat_counts[9:5];
        drop_run <= 1'b0;
      end

      if (frame_drop) begin
        drop_run <= 1'b1;
      end

      if (marker_push) begin
        marker_due <= 1'b0;
      end
    end
  end

  // Derive the frame length from the region
  // Before any configuration the region is 1x1, so every beat starts a packet.
  assign pixel_last = 10'(region_x * region_y) + 10'(region_x) + 10'(region_y);

  always_ff @(posedge clk) begin
    if (!track_rst_n) begin
      frame_last_beat <= '0;
    end else begin
      frame_last_beat <= 6'(pixel_last >> 4);
    end
  end

  // Hold the accepted packet until its tile starts processing
  // Only the core reset clears the hold and the start edge, so an ingest reset
  // neither drops a packet that the port has taken nor fakes a start.
  assign start_edge = tile_start_toggle ^ start_seen;
  assign waiting_next = (waiting & !start_edge) | config_second;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_seen <= 1'b0;
      waiting <= 1'b0;
    end else begin
      start_seen <= tile_start_toggle;
      waiting <= waiting_next;
    end
  end

  // Look one beat ahead at the hold
  // det_tready is a register, so its next value follows the state after a beat
  // that the port takes at this edge. The hold starts only at a packet boundary
  // with no frame of an open tile expected.
  assign ahead_last_beat = first_next ? (frame_last_beat == 6'd0) : (beat_index_next == frame_last_beat);
  assign ahead_tile_end = !open_next | (frame_index_next == 10'd1023);
  assign hold_idle = waiting_next & !open_next & first_next;
  assign hold_first = !det_tuser & waiting_next & ahead_last_beat & ahead_tile_end;

  always_comb begin
    if (packet_next[1]) begin
      hold_continue = waiting_next & ahead_last_beat & ahead_tile_end;
    end else if (packet_next == PACKET_CONFIG) begin
      hold_continue = skip_next;
    end else begin
      hold_continue = 1'b0;
    end
  end

  always_comb begin
    if (!(det_tvalid && det_tready)) begin
      hold_ahead = hold_idle;
    end else if (first_next) begin
      hold_ahead = hold_first;
    end else begin
      hold_ahead = hold_continue;
    end
  end

  // Hold off the stream one beat ahead of a full FIFO
  assign level_ahead = 5'(fifo_level) + 5'(beat_valid | marker_due) + 5'(det_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_tready <= 1'b0;
    end else begin
      det_tready <= !bist_en && (level_ahead <= 5'd11) && !hold_ahead && !(marker_due && !marker_push);
    end
  end

endmodule
