// Tile sequencing
module tile_ctrl (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hold,

  // configuration from the parser
  input  logic                cfg_push,
  input  ssb_pkg::tile_cfg_t  cfg_fields,
  output logic                cfg_room,

  // ingest progress
  input  logic                ing_tile_issued,
  input  logic [4:0]          ing_error,
  input  logic                piece_accept,
  input  logic                piece_bresp,

  // partitions
  output logic                tile_start,
  output logic                start_toggle,
  output logic [3:0][8:0]     tile_stacks,
  output logic [5:0]          cfg_center_x,
  output logic [5:0]          cfg_center_y,
  output logic [9:0]          cfg_q_step,
  output logic [31:0]         cfg_radius_sq,
  output logic [23:0]         cfg_defocus,
  output logic [23:0]         cfg_astig_re,
  output logic [23:0]         cfg_astig_im,
  input  logic [3:0]          tile_done,

  // stack reads, fields held while the tile is processed
  output logic                read_start,
  output logic [28:0]         read_page,
  output logic [4:0]          read_region_x,
  output logic [4:0]          read_region_y,

  // reduction
  output logic                red_start,
  output logic [39:6]         red_base,
  input  logic                red_reads_done,
  input  logic                spec_done,

  // error and BIST events
  input  logic                wr_error,
  input  logic                rd_error,
  input  logic                bist_done,
  input  logic [31:0]         bist_fail_map,

  // status messages
  output logic                msg_push,
  output logic [3:0]          msg_type,
  output logic [58:0]         msg_body
);

  // waiting tile, between its configuration and its processing start; its
  // piece base belongs to the ingest path
  /* verilator lint_off UNUSEDSIGNAL */
  ssb_pkg::tile_cfg_t pend;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               pend_valid;
  logic [1:0]         pend_age;
  logic [5:0]         pend_width;
  logic [5:0]         pend_height;
  logic [10:0]        pend_total;
  logic [3:0][8:0]    pend_stacks;
  logic               issued_seen;
  logic [16:0]        outstanding;
  logic               ingest_done;
  logic               start_now;

  // tile being processed
  logic               proc_active;
  logic [39:6]        proc_spec_base;
  logic [3:0]         done_q;
  logic [3:0]         done_seen;
  logic [31:0]        proc_cycles;
  logic               red_go;

  // tile being reduced
  logic               red_reading;
  logic               red_writing;
  logic [31:0]        red_cycles;

  // status events
  logic [10:0]        tile_seq;
  logic               bist_msg;
  logic [4:0]         error_bits;
  logic [4:0]         error_events;
  logic               send_tile;
  logic               send_bist;
  logic               send_error;

  assign cfg_room = !pend_valid;

  // Hold the waiting tile's configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend       <= '0;
      pend_valid <= 1'b0;
      pend_age   <= '0;
    end else if (cfg_push && !pend_valid) begin
      pend       <= cfg_fields;
      pend_valid <= 1'b1;
      pend_age   <= '0;
    end else begin
      if (start_now) begin
        pend_valid <= 1'b0;
      end
      if (pend_age != 2'd3) begin
        pend_age <= pend_age + 2'd1;
      end
    end
  end

  // Split the region into stacks per partition over three stages, before any start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_width  <= '0;
      pend_height <= '0;
      pend_total  <= '0;
      pend_stacks <= '0;
    end else begin
      pend_width  <= {1'b0, pend.region_x} + 6'd1;
      pend_height <= {1'b0, pend.region_y} + 6'd1;
      pend_total  <= 11'(pend_width * pend_height);
      for (int k = 0; k < 4; k++) begin
        pend_stacks[k] <= 9'((pend_total + 11'(3 - k)) >> 2);
      end
    end
  end

  // Track the waiting tile's ingest: last piece handed over, every piece acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_seen <= 1'b0;
      outstanding <= '0;
    end else begin
      if (cfg_push && !pend_valid) begin
        issued_seen <= ing_tile_issued;
      end else if (ing_tile_issued) begin
        issued_seen <= 1'b1;
      end
      outstanding <= outstanding + 17'(piece_accept) - 17'(piece_bresp);
    end
  end

  assign ingest_done = pend.skip_ingest || (issued_seen && outstanding == '0);
  assign start_now   = pend_valid && pend_age == 2'd3 && ingest_done && !proc_active && !red_reading && !hold;

  // The partitions sample their fields in the cycle of tile_start, and the
  // read engine latches the stack base with read_start. The waiting tile's
  // register still holds them then, because the next configuration can load
  // it one cycle later at the earliest, so they are driven from it directly.
  assign tile_stacks   = pend_stacks;
  assign cfg_center_x  = pend.center_x;
  assign cfg_center_y  = pend.center_y;
  assign cfg_q_step    = pend.q_step;
  assign cfg_radius_sq = pend.radius_sq;
  assign cfg_defocus   = pend.defocus;
  assign cfg_astig_re  = pend.astig_re;
  assign cfg_astig_im  = pend.astig_im;
  assign read_page     = pend.stack_base[39:11];

  // Start processing; the read engine's region and the spectrum base are held for the tile
  // The toggle tells the ingest side that the waiting tile has started.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_start     <= 1'b0;
      start_toggle   <= 1'b0;
      read_start     <= 1'b0;
      read_region_x  <= '0;
      read_region_y  <= '0;
      proc_spec_base <= '0;
    end else begin
      tile_start <= start_now;
      read_start <= start_now;
      if (start_now) begin
        start_toggle   <= !start_toggle;
        read_region_x  <= pend.region_x;
        read_region_y  <= pend.region_y;
        proc_spec_base <= pend.spectrum_base[39:6];
      end
    end
  end

  // Collect the four partitions' tile_done, then hand the tile to the reduction
  assign red_go = proc_active && (done_seen | done_q) == 4'hF && !red_reading && !red_writing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q      <= '0;
      done_seen   <= '0;
      proc_active <= 1'b0;
      proc_cycles <= '0;
    end else begin
      done_q <= tile_done;
      if (start_now) begin
        proc_active <= 1'b1;
        done_seen   <= '0;
        proc_cycles <= '0;
      end else begin
        proc_cycles <= proc_cycles + 32'd1;
        if (red_go) begin
          proc_active <= 1'b0;
        end else if (proc_active) begin
          done_seen <= done_seen | done_q;
        end
      end
    end
  end

  // Reduction: reads end before the next tile starts, writes may overlap it.
  // The write engine latches the spectrum base with red_start.
  assign red_base = proc_spec_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      red_start   <= 1'b0;
      red_reading <= 1'b0;
      red_writing <= 1'b0;
      red_cycles  <= '0;
    end else begin
      red_start <= red_go;
      if (red_go) begin
        red_reading <= 1'b1;
        red_writing <= 1'b1;
        red_cycles  <= proc_cycles + 32'd1;
      end else begin
        red_cycles <= red_cycles + 32'd1;
        if (red_reads_done) begin
          red_reading <= 1'b0;
        end
        if (spec_done) begin
          red_writing <= 1'b0;
        end
      end
    end
  end

  // Queue the events, one message a cycle: tile done, then BIST done, then errors
  assign error_events = ing_error | {1'b0, rd_error, wr_error, 2'b00};
  assign send_tile    = spec_done && red_writing;
  assign send_bist    = !send_tile && bist_msg;
  assign send_error   = !send_tile && !bist_msg && error_bits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_seq   <= '0;
      bist_msg   <= 1'b0;
      error_bits <= '0;
    end else begin
      if (send_tile) begin
        tile_seq <= tile_seq + 11'd1;
      end
      if (bist_done) begin
        bist_msg <= 1'b1;
      end else if (send_bist) begin
        bist_msg <= 1'b0;
      end
      error_bits <= (send_error ? 5'd0 : error_bits) | error_events;
    end
  end

  // Message fields below the type and the loss flag
  always_comb begin
    msg_push = send_tile || send_bist || send_error;
    msg_type = 4'd3;
    msg_body = {11'd0, 11'd0, error_bits, 32'd0};
    if (send_tile) begin
      msg_type = 4'd1;
      msg_body = {tile_seq, 16'd0, red_cycles};
    end else if (send_bist) begin
      msg_type = 4'd2;
      msg_body = {11'd0, 16'd0, bist_fail_map};
    end
  end

endmodule
