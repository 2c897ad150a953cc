// Ingest path
module ingest_path (
  // core clock and its reset
  input  logic               clk,
  input  logic               rst_n,
  // ingest clock and its resets
  input  logic               ingest_clk,
  input  logic               ingest_rst_n,
  input  logic               core_rst_ingest_n,
  input  logic               test_mode,
  // detector stream, ingest_clk
  input  logic [255:0]       det_tdata,
  input  logic               det_tvalid,
  output logic               det_tready,
  input  logic               det_tuser,
  // tile configuration
  output logic               cfg_push,
  output ssb_pkg::tile_cfg_t cfg_fields,
  input  logic               cfg_room,
  input  logic               tile_start_toggle,
  // ingest progress
  output logic               ing_tile_issued,
  output logic [4:0]         ing_error,
  // pieces
  output logic               pc_valid,
  input  logic               pc_ready,
  output logic [39:0]        pc_addr,
  output logic [255:0]       pc_data,
  // memory BIST of the corner-turn banks
  input  logic               bist_en,
  input  logic               bist_we,
  input  logic               bist_re,
  input  logic               bist_data,
  input  logic               bist_clr,
  input  logic [7:0]         bist_addr,
  output logic [7:0]         bist_fail
);
  logic         receive_rst_n;
  logic         functional_ingest;
  logic         start_toggle_sync;
  logic         push;
  logic [193:0] push_entry;
  logic [3:0]   fifo_level;
  logic         entry_valid;
  logic [193:0] entry;
  logic         entry_pop;
  logic         beat_valid;
  logic         beat_last;
  logic [191:0] beat_data;
  logic         beat_ready;
  logic         tile_room;
  logic         tile_open;
  logic [9:0]   tile_pixel_last;
  logic [11:0]  tile_beat_step;
  logic [1:0]   stream_error;
  logic         tile_closed;
  logic         ingest_cut;

  // Stop the receiver on either reset
  // Only the core reset clears the FIFO and the parser. After an ingest reset
  // the receiver pushes a marker, which closes the tile being ingested once
  // every entry ahead of it has been taken.
  assign receive_rst_n = ingest_rst_n & core_rst_ingest_n;

  // Ingest clock domain
  // Carry the functional mode across rather than the BIST enable, so that the
  // synchronizer's reset value keeps the stream stopped until the mode is known.
  // Only the core reset clears it, so an ingest reset adds no delay to det_tready.
  sync_2ff #(.WIDTH(1)) u_mode_sync (
    .clk   (ingest_clk),
    .rst_n (core_rst_ingest_n),
    .d     (!bist_en),
    .q     (functional_ingest)
  );

  // Carry the tile start toggle across for the configuration hold
  sync_2ff #(.WIDTH(1)) u_start_sync (
    .clk   (ingest_clk),
    .rst_n (core_rst_ingest_n),
    .d     (tile_start_toggle),
    .q     (start_toggle_sync)
  );

  ingest_rx u_rx (
    .clk               (ingest_clk),
    .rst_n             (receive_rst_n),
    .core_rst_n        (core_rst_ingest_n),
    .bist_en           (!functional_ingest),
    .tile_start_toggle (start_toggle_sync),
    .det_tdata         (det_tdata),
    .det_tvalid        (det_tvalid),
    .det_tready        (det_tready),
    .det_tuser         (det_tuser),
    .push              (push),
    .push_entry        (push_entry),
    .fifo_level        (fifo_level)
  );

  ingest_fifo u_fifo (
    .wr_clk    (ingest_clk),
    .wr_rst_n  (core_rst_ingest_n),
    .wr_push   (push),
    .wr_entry  (push_entry),
    .wr_level  (fifo_level),
    .test_mode (test_mode),
    .rd_clk    (clk),
    .rd_rst_n  (rst_n),
    .rd_valid  (entry_valid),
    .rd_entry  (entry),
    .rd_pop    (entry_pop)
  );

  // Core clock domain
  cfg_parse u_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .entry_pop       (entry_pop),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_ready      (beat_ready),
    .cfg_push        (cfg_push),
    .cfg_fields      (cfg_fields),
    .cfg_room        (cfg_room),
    .tile_room       (tile_room),
    .tile_open       (tile_open),
    .tile_pixel_last (tile_pixel_last),
    .tile_beat_step  (tile_beat_step),
    .ingest_cut      (ingest_cut),
    .ing_error       (stream_error)
  );

  corner_turn u_turn (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ingest_cut      (ingest_cut),
    .tile_room       (tile_room),
    .tile_open       (tile_open),
    .tile_pixel_last (tile_pixel_last),
    .tile_beat_step  (tile_beat_step),
    .tile_piece_base (cfg_fields.piece_base[39:11]),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_ready      (beat_ready),
    .pc_valid        (pc_valid),
    .pc_ready        (pc_ready),
    .pc_addr         (pc_addr),
    .pc_data         (pc_data),
    .tile_issued     (ing_tile_issued),
    .tile_closed     (tile_closed),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_data       (bist_data),
    .bist_clr        (bist_clr),
    .bist_addr       (bist_addr),
    .bist_fail       (bist_fail)
  );

  assign ing_error = {tile_closed, 2'b00, stream_error};

endmodule
