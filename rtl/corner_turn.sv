// Corner turn
module corner_turn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         ingest_cut,
  // tile opening
  output logic         tile_room,
  input  logic         tile_open,
  input  logic [9:0]   tile_pixel_last,
  input  logic [11:0]  tile_beat_step,
  input  logic [28:0]  tile_piece_base,
  // frame beats
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [191:0] beat_data,
  output logic         beat_ready,
  // pieces
  output logic         pc_valid,
  input  logic         pc_ready,
  output logic [39:0]  pc_addr,
  output logic [255:0] pc_data,
  // tile events
  output logic         tile_issued,
  output logic         tile_closed,
  // memory BIST
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_data,
  input  logic         bist_clr,
  input  logic [7:0]   bist_addr,
  output logic [7:0]   bist_fail
);
  localparam logic [1:0] WRITE_IDLE = 2'd0;
  localparam logic [1:0] WRITE_ACTIVE = 2'd1;
  localparam logic [1:0] WRITE_CLOSE = 2'd2;

  // Word k = {frame, index beat, word of the beat} of a group sits at location
  // rotate(k, shift), and shift steps by 4 (mod 11) from one group to the next.
  // This places every arriving word in the slot that read position k of the
  // previous group freed. A region of fewer than 64 beats a frame spreads its
  // beats evenly over the 64 index beats, so that the next group's frames need
  // the previous group's octets at the rate at which they are read.
  function automatic logic [10:0] rotate(input logic [10:0] index, input logic [3:0] shift);
    return 11'({index, index} >> shift);
  endfunction

  // Every three cyclically adjacent location bits map to three independent bank
  // bits, so the two words of a beat and the eight words of a read always land
  // in different banks for all eleven shifts.
  function automatic logic [2:0] bank_of(input logic [10:0] location);
    logic [2:0] bank;
    bank[0] = location[0] ^ location[3] ^ location[6] ^ location[9] ^ location[10];
    bank[1] = location[1] ^ location[4] ^ location[7] ^ location[9];
    bank[2] = location[2] ^ location[5] ^ location[8] ^ location[10];
    return bank;
  endfunction

  logic [1:0]   write_state;
  logic [3:0]   write_frame;
  logic [5:0]   write_beat;
  logic [11:0]  write_spread;
  logic [11:0]  write_step;
  logic [5:0]   write_group;
  logic [3:0]   write_shift;
  logic [3:0]   shift_next;
  logic [9:0]   write_pixel_last;
  logic [28:0]  write_base;
  logic [10:0]  write_index;
  logic [10:0]  even_location;
  logic [10:0]  odd_location;
  logic [2:0]   even_bank;
  logic [2:0]   odd_bank;
  logic         odd_used;
  logic [6:0]   write_position;
  logic         write_allowed;
  logic         write;
  logic         group_done;
  logic         abandon;
  logic [7:0]   write_ce;
  logic [7:0]   write_even;
  logic [7:0]   pending_ce;
  logic [7:0]   pending_even;
  logic [7:0]   pending_addr [8];
  logic [191:0] pending_data;

  logic         read_busy;
  logic         read_null;
  logic         read_same;
  logic [3:0]   read_shift;
  logic [5:0]   read_group;
  logic [9:0]   read_pixel_last;
  logic [28:0]  read_base;
  logic         read_tile_last;
  logic [7:0]   read_octet;
  logic [11:0]  read_spread;
  logic [11:0]  read_step;
  logic [7:0]   read_position;
  logic         read_finished;
  logic         read_last_octet;
  logic         pickup;
  logic         read_done;
  logic         pair_start;
  logic         close_pending;
  logic         read_h0;
  logic         read_h1;
  logic         read_cycle;
  logic         data_h0;
  logic         data_h1;

  logic [7:0]   prep_addr [2][8];
  logic [2:0]   prep_sel [2][8];
  logic [7:0]   prep_addr_next [2][8];
  logic [2:0]   prep_sel_next [2][8];
  logic         prep_ok;

  // Bits 127:96 of each word are written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] bank_rdata [8];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [95:0]  bank_word [8];
  logic [2:0]   select_low [8];
  logic [2:0]   select_high [8];
  logic [95:0]  low_word [8];
  logic [95:0]  octet_word [2][8];
  logic [2:0]   octet_select [2][8];
  logic [11:0]  pixel_count [2][8];
  logic [11:0]  count_next [2][8];
  logic [2:0]   index_next;
  logic         stage_busy;
  logic         high_ready;
  logic [2:0]   token_count;
  logic [28:0]  token_address;
  logic [5:0]   token_group;
  logic [3:0]   piece_count;
  logic [2:0]   piece_index;
  logic         piece_accept;
  logic         piece_load;

  logic         prep_clk;
  logic         bank_clk;
  logic         select_clk;
  logic         count_clk;
  logic         low_clk;
  logic         piece_clk;

  // Locate the two words of the next beat
  assign write_index = {write_frame, write_spread[11:6], 1'b0};
  assign even_location = rotate(write_index, write_shift);
  assign odd_location = rotate(write_index | 11'd1, write_shift);
  assign even_bank = bank_of(even_location);
  assign odd_bank = bank_of(odd_location);
  assign odd_used = !beat_last | write_pixel_last[3];

  // Write only into slots the previous group has already read
  // Frame 15 waits until the read side has taken this group, so a group is never
  // completed behind the reader's back.
  assign write_position = {write_frame, write_spread[11:9]};
  assign write_allowed = (write_frame == 4'd15) ? (read_busy & read_same)
                                                : (!read_busy | read_same | ({1'b0, write_position} < read_position));

  // Decide a write one cycle ahead of the banks, in a cycle whose next cycle
  // holds no read. A read pair only starts in a cycle without a write decision.
  assign read_cycle = read_h0 | read_h1;
  assign beat_ready = (write_state == WRITE_ACTIVE) & !ingest_cut & write_allowed & !read_h0 & !bist_en;
  assign write = beat_valid & beat_ready;
  assign group_done = write & beat_last & (write_frame == 4'd15);
  assign abandon = (write_state == WRITE_ACTIVE) & ingest_cut;
  assign shift_next = (write_shift >= 4'd7) ? (write_shift - 4'd7) : (write_shift + 4'd4);
  assign tile_room = (write_state == WRITE_IDLE);

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_even[bank] = (even_bank == 3'(bank));
      write_ce[bank] = write & (write_even[bank] | (odd_used & (odd_bank == 3'(bank))));
    end
  end

  // Advance the write side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      write_frame <= '0;
      write_beat <= '0;
      write_spread <= '0;
      write_group <= '0;
      write_shift <= '0;
    end else if (abandon) begin
      write_state <= (read_busy & read_same) ? WRITE_IDLE : WRITE_CLOSE;
    end else if (pickup && (write_state == WRITE_CLOSE)) begin
      write_state <= WRITE_IDLE;
    end else if (tile_open) begin
      write_state <= WRITE_ACTIVE;
      write_frame <= '0;
      write_beat <= '0;
      write_spread <= '0;
      write_group <= '0;
    end else if (write) begin
      if (beat_last) begin
        write_beat <= '0;
        write_spread <= '0;
        write_frame <= write_frame + 4'd1;
        if (write_frame == 4'd15) begin
          write_group <= write_group + 6'd1;
          write_shift <= shift_next;
          if (write_group == 6'd63) begin
            write_state <= WRITE_IDLE;
          end
        end
      end else begin
        write_beat <= write_beat + 6'd1;
        write_spread <= write_spread + write_step;
      end
    end
  end

  // Take the tile's sizes and piece address
  // A tile only opens from WRITE_IDLE, and nothing reads these registers there.
  always_ff @(posedge clk) begin
    if (tile_open) begin
      write_step <= tile_beat_step;
      write_pixel_last <= tile_pixel_last;
      write_base <= tile_piece_base;
    end
  end

  // Read-side group control
  assign read_finished = (read_octet == ({1'b0, read_pixel_last[9:3]} + 8'd1));
  assign read_last_octet = (read_octet[6:0] == read_pixel_last[9:3]);
  assign read_position = read_finished ? 8'd128 : {1'b0, read_spread[11:6], read_octet[0]};
  assign pickup = !read_busy & ((write_state == WRITE_CLOSE) |
                                ((write_state == WRITE_ACTIVE) & !ingest_cut & (write_frame == 4'd15)));
  assign read_done = read_busy & !read_cycle & !close_pending & (read_null | read_finished);
  assign pair_start = read_busy & !read_null & !close_pending & !stage_busy & prep_ok & !read_finished &
                      (!read_same | (read_octet[6:1] < write_beat)) & !write & !bist_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_null <= 1'b0;
      read_same <= 1'b0;
      read_octet <= '0;
      read_spread <= '0;
    end else if (pickup) begin
      read_busy <= 1'b1;
      read_octet <= '0;
      read_spread <= '0;
      if (write_state == WRITE_CLOSE) begin
        read_null <= 1'b1;
        read_same <= 1'b0;
      end else begin
        read_null <= 1'b0;
        read_same <= !group_done;
      end
    end else if (read_done) begin
      read_busy <= 1'b0;
      read_null <= 1'b0;
      read_same <= 1'b0;
    end else begin
      if (pair_start) begin
        read_octet <= read_octet + 8'd1;
        if (read_octet[0]) begin
          read_spread <= read_spread + read_step;
        end
      end
      if (abandon && read_same) begin
        read_null <= 1'b1;
        read_same <= 1'b0;
      end else if (group_done) begin
        read_same <= 1'b0;
      end
    end
  end

  // Take over the group from the write side
  // These registers are read only while read_busy is set and read_null is clear.
  always_ff @(posedge clk) begin
    if (pickup && (write_state != WRITE_CLOSE)) begin
      read_shift <= write_shift;
      read_step <= write_step;
      read_group <= write_group;
      read_pixel_last <= write_pixel_last;
      read_base <= write_base;
      read_tile_last <= (write_group == 6'd63);
    end
  end

  // Issue the two reads of an octet back to back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_h0 <= 1'b0;
      read_h1 <= 1'b0;
      data_h0 <= 1'b0;
      data_h1 <= 1'b0;
    end else begin
      read_h0 <= pair_start;
      read_h1 <= read_h0;
      data_h0 <= read_h0;
      data_h1 <= read_h1;
    end
  end

  // Prepare bank addresses and frame selects of the next octet
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int bank = 0; bank < 8; bank++) begin
        prep_addr_next[half][bank] = '0;
      end
      for (int frame = 0; frame < 8; frame++) begin
        logic [10:0] location;
        location = rotate({1'(half), 3'(frame), read_spread[11:6], read_octet[0]}, read_shift);
        prep_sel_next[half][frame] = bank_of(location);
        for (int bank = 0; bank < 8; bank++) begin
          if (bank_of(location) == 3'(bank)) begin
            prep_addr_next[half][bank] = prep_addr_next[half][bank] | location[10:3];
          end
        end
      end
    end
  end

  // Hold the prepared values through the first read of a pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_ok <= 1'b0;
    end else begin
      prep_ok <= !(pair_start | pickup) & (prep_ok | !read_h0);
    end
  end

  clock_gate u_prep_gate (
    .clk       (clk),
    .enable    (!read_h0),
    .test_mode (test_mode),
    .gclk      (prep_clk)
  );

  always_ff @(posedge prep_clk) begin
    prep_addr <= prep_addr_next;
    prep_sel <= prep_sel_next;
  end

  // Register the write of a beat
  // The banks take the data and addresses only in the cycle after a write, so
  // these registers load in every cycle and have no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_ce <= '0;
    end else begin
      pending_ce <= write_ce;
    end
  end

  always_ff @(posedge clk) begin
    pending_even <= write_even;
    pending_data <= beat_data;
    for (int bank = 0; bank < 8; bank++) begin
      pending_addr[bank] <= write_even[bank] ? even_location[10:3] : odd_location[10:3];
    end
  end

  // Banks behind their collars
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [7:0]  bank_addr;
    logic [95:0] bank_wdata;

    assign bank_addr = read_cycle ? prep_addr[read_h1][bank] : pending_addr[bank];
    assign bank_wdata = pending_even[bank] ? pending_data[95:0] : pending_data[191:96];

    bist_collar #(.WIDTH(128)) u_collar (
      .clk       (clk),
      .rst_n     (rst_n),
      .ce        (read_cycle | pending_ce[bank]),
      .we        (!read_cycle),
      .addr      (bank_addr),
      .wdata     ({32'd0, bank_wdata}),
      .rdata     (bank_rdata[bank]),
      .bist_en   (bist_en),
      .bist_we   (bist_we),
      .bist_re   (bist_re),
      .bist_data (bist_data),
      .bist_clr  (bist_clr),
      .bist_addr (bist_addr),
      .fail      (bist_fail[bank])
    );
  end

  // Register the eight bank outputs
  clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (data_h0 | data_h1),
    .test_mode (test_mode),
    .gclk      (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_word[bank] <= bank_rdata[bank][95:0];
    end
  end

  // Note which bank holds which frame
  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (data_h0),
    .test_mode (test_mode),
    .gclk      (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_low <= prep_sel[0];
    select_high <= prep_sel[1];
  end

  // Keep the low half while the high half is read
  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (data_h1),
    .test_mode (test_mode),
    .gclk      (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= bank_word;
  end

  // Follow the octet from its reads to the piece register
  assign piece_accept = pc_valid & pc_ready;
  assign piece_load = high_ready & ((piece_count == 4'd0) | ((piece_count == 4'd1) & pc_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_busy <= 1'b0;
      high_ready <= 1'b0;
    end else begin
      if (pair_start) begin
        stage_busy <= 1'b1;
      end else if (piece_load) begin
        stage_busy <= 1'b0;
      end
      if (data_h1) begin
        high_ready <= 1'b1;
      end else if (piece_load) begin
        high_ready <= 1'b0;
      end
    end
  end

  // Label the octet
  always_ff @(posedge clk) begin
    if (pair_start) begin
      token_count <= read_last_octet ? read_pixel_last[2:0] : 3'd7;
      token_address <= read_base + {19'd0, read_octet[6:0], 3'd0};
      token_group <= read_group;
    end
  end

  // Hold the octet's pieces until the last one leaves
  clock_gate u_piece_gate (
    .clk       (clk),
    .enable    (piece_load),
    .test_mode (test_mode),
    .gclk      (piece_clk)
  );

  always_ff @(posedge piece_clk) begin
    octet_word[0] <= low_word;
    octet_word[1] <= bank_word;
    octet_select[0] <= select_low;
    octet_select[1] <= select_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_count <= '0;
      piece_index <= '0;
      pc_valid <= 1'b0;
    end else if (piece_load) begin
      piece_count <= {1'b0, token_count} + 4'd1;
      piece_index <= '0;
      pc_valid <= 1'b1;
    end else if (piece_accept) begin
      piece_count <= piece_count - 4'd1;
      piece_index <= piece_index + 3'd1;
      pc_valid <= (piece_count != 4'd1);
    end
  end

  // Address the pieces
  // The address is read only with pc_valid, so it has no reset.
  always_ff @(posedge clk) begin
    if (piece_load) begin
      pc_addr <= {token_address, token_group, 5'd0};
    end else if (piece_accept) begin
      pc_addr[39:11] <= pc_addr[39:11] + 29'd1;
    end
  end

  // Transpose through the piece mux
  // Pick the pixel's count from every bank word into a register first, then
  // the bank of each frame, which keeps the mux at 12 bits a sample and leaves
  // only the bank select between the registers and pc_data.
  assign index_next = piece_index + 3'd1;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int bank = 0; bank < 8; bank++) begin
        count_next[half][bank] = octet_word[half][bank][12 * index_next +: 12];
      end
    end
  end

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (piece_load | piece_accept),
    .test_mode (test_mode),
    .gclk      (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      pixel_count[0][bank] <= piece_load ? low_word[bank][11:0] : count_next[0][bank];
      pixel_count[1][bank] <= piece_load ? bank_word[bank][11:0] : count_next[1][bank];
    end
  end

  always_comb begin
    for (int sample = 0; sample < 16; sample++) begin
      pc_data[16 * sample +: 16] = {4'd0, pixel_count[sample / 8][octet_select[sample / 8][sample % 8]]};
    end
  end

  // Report the end of each tile once its pieces are out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      tile_issued <= 1'b0;
      tile_closed <= 1'b0;
    end else begin
      tile_closed <= abandon;
      tile_issued <= close_pending & !stage_busy & !pc_valid;
      if (read_done && (read_null || read_tile_last)) begin
        close_pending <= 1'b1;
      end else if (!stage_busy && !pc_valid) begin
        close_pending <= 1'b0;
      end
    end
  end

endmodule
