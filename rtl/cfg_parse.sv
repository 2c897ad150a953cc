// Configuration packet decoder
module cfg_parse (
  input  logic                clk,
  input  logic                rst_n,
  // FIFO read side
  input  logic                entry_valid,
  input  logic [193:0]        entry,
  output logic                entry_pop,
  // frame beats to the corner turn
  output logic                beat_valid,
  output logic                beat_last,
  output logic [191:0]        beat_data,
  input  logic                beat_ready,
  // tile configuration
  output logic                cfg_push,
  output ssb_pkg::tile_cfg_t  cfg_fields,
  input  logic                cfg_room,
  input  logic                tile_room,
  output logic                tile_open,
  output logic [9:0]          tile_pixel_last,
  output logic [11:0]         tile_beat_step,
  output logic                ingest_cut,
  // error events, bit 0 configuration dropped, bit 1 frames dropped
  output logic [1:0]          ing_error
);
  logic               is_frame;
  logic               is_config;
  logic               is_error;
  logic               is_marker;
  logic               marker_take;
  logic               entry_held;
  logic               config_take;
  logic               second_beat;
  logic               config_full;
  logic               push_go;
  logic [136:0]       packet_bits;
  ssb_pkg::tile_cfg_t fields;

  // The corner turn spreads the beats of a frame over its 64 index beats in
  // steps of 4096 / beats, in units of 1/64 index beat.
  typedef logic [11:0] step_table_t [64];

  function automatic step_table_t step_table();
    step_table_t steps;
    for (int beats = 1; beats <= 64; beats++) begin
      steps[beats - 1] = (beats == 1) ? 12'd4095 : 12'(4096 / beats);
    end
    return steps;
  endfunction

  localparam step_table_t BEAT_STEP = step_table();

  // Sort the FIFO head
  assign is_frame = !entry[193];
  assign is_config = (entry[193:192] == 2'd2);
  assign is_error = (entry[193:192] == 2'd3);
  assign is_marker = is_error & entry[2];

  assign beat_valid = entry_valid & is_frame;
  assign beat_last = entry[192];
  assign beat_data = entry[191:0];

  // Restore the packet bits from the packed entry
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      packet_bits[16 * lane +: 12] = entry[12 * lane +: 12];
      packet_bits[16 * lane + 12 +: 4] = entry[108 + 4 * lane +: 4];
    end
    packet_bits[136:128] = entry[104:96];
  end

  // Hold further packets while a decoded configuration waits for room
  // An ingest reset marker also waits, so that a packet taken before the reset
  // opens its tile first and the marker then closes it.
  assign config_take = entry_valid & is_config & !config_full;
  assign marker_take = entry_valid & is_marker & !config_full;
  assign entry_held = (is_config | is_marker) & config_full;
  assign entry_pop = is_frame ? (entry_valid & beat_ready) : (entry_valid & !entry_held);

  // Assemble the two beats
  // A marker drops a packet whose second beat the ingest reset cut off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      config_full <= 1'b0;
    end else begin
      if (config_take) begin
        second_beat <= !second_beat;
        config_full <= second_beat;
      end else if (push_go) begin
        config_full <= 1'b0;
      end
      if (marker_take) begin
        second_beat <= 1'b0;
      end
    end
  end

  // Capture the fields
  // They are read only with cfg_push or an open tile, after both beats, so they have no reset.
  always_ff @(posedge clk) begin
    if (config_take && !second_beat) begin
      fields.region_x <= packet_bits[4:0];
      fields.region_y <= packet_bits[9:5];
      fields.center_x <= packet_bits[15:10];
      fields.center_y <= packet_bits[21:16];
      fields.q_step <= packet_bits[31:22];
      fields.radius_sq <= packet_bits[63:32];
      fields.defocus <= packet_bits[87:64];
      fields.astig_re <= packet_bits[111:88];
      fields.astig_im <= packet_bits[135:112];
      fields.skip_ingest <= packet_bits[136];
    end
    if (config_take && second_beat) begin
      fields.piece_base <= {packet_bits[39:11], 11'd0};
      fields.stack_base <= {packet_bits[79:51], 11'd0};
      fields.spectrum_base <= {packet_bits[119:86], 6'd0};
    end
  end

  // Size the region for the corner turn
  // Both registers settle within two cycles of the first beat, before the push.
  always_ff @(posedge clk) begin
    tile_pixel_last <= 10'(fields.region_x * fields.region_y) + 10'(fields.region_x) + 10'(fields.region_y);
    tile_beat_step <= BEAT_STEP[tile_pixel_last[9:4]];
  end

  // Hand the configuration over
  assign push_go = config_full & cfg_room & (fields.skip_ingest | tile_room);
  assign cfg_fields = fields;

  // Tell the corner turn of the marker one cycle later, when a tile that the
  // last push opened is already active there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_push <= 1'b0;
      tile_open <= 1'b0;
      ingest_cut <= 1'b0;
      ing_error <= '0;
    end else begin
      cfg_push <= push_go;
      tile_open <= push_go & !fields.skip_ingest;
      ingest_cut <= marker_take;
      ing_error <= (entry_valid && is_error) ? entry[1:0] : 2'b00;
    end
  end

endmodule
