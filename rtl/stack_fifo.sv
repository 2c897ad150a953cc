// Stack row FIFO
module stack_fifo (
  input  logic         clk,
  input  logic         rst_n,

  // beats from the partition's port flops
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] stk_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         stk_valid,
  input  logic         stk_last,
  input  logic [9:0]   stk_pixel,
  output logic         stk_ready,

  // oldest row not yet taken
  output logic         row_available,
  output logic [9:0]   row_pixel,
  output logic         row_last,
  input  logic         row_take,

  // samples of the taken rows, in order
  input  logic         read_enable,
  input  logic [4:0]   read_index,
  output logic [11:0]  read_count
);

  localparam int ROWS = 5;
  localparam int BEATS = 4 * ROWS;
  localparam logic [2:0] LAST_ROW = 3'(ROWS - 1);

  // Five rows do not fill a binary pointer, so each pointer is a row index
  // that wraps at the last row and a lap bit that flips there
  logic [95:0] beat_q [BEATS];
  logic [9:0]  pixel_q [ROWS];
  logic [4:0]  last_q;
  logic [2:0]  write_row;
  logic [1:0]  write_beat;
  logic        write_lap;
  logic [2:0]  take_row;
  logic        take_lap;
  logic [2:0]  read_row;
  logic [1:0]  free_beat;
  logic        read_lap;
  logic        write;
  logic [95:0] counts;
  logic [95:0] read_beat;

  // Keep the 12-bit counts of a beat
  for (genvar j = 0; j < 8; j++) begin : g_lane
    assign counts[12 * j +: 12] = stk_data[16 * j +: 12];
  end

  // Drop a beat that finds no room; the row credits keep this from happening
  assign write = stk_valid & ((write_lap == read_lap) | ({write_row, write_beat} != {read_row, free_beat}));

  // Return a row credit as the last sample of a row is read, which frees the
  // row's fourth beat; the partition's port flop turns this into the pulse
  assign stk_ready = read_enable & (read_index == 5'd31);

  // Store beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < BEATS; k++) begin
        beat_q[k] <= '0;
      end
      for (int k = 0; k < ROWS; k++) begin
        pixel_q[k] <= '0;
      end
      last_q     <= '0;
      write_row  <= '0;
      write_beat <= '0;
      write_lap  <= 1'b0;
    end else if (write) begin
      // Decode the entry by hand, because Yosys maps an indexed write into
      // a 20-entry array onto 32 entries
      for (int k = 0; k < BEATS; k++) begin
        if ({write_row, write_beat} == 5'(k)) begin
          beat_q[k] <= counts;
        end
      end
      for (int k = 0; k < ROWS; k++) begin
        if (write_row == 3'(k)) begin
          pixel_q[k] <= stk_pixel;
          last_q[k]  <= stk_last;
        end
      end
      write_beat <= write_beat + 2'd1;
      if (write_beat == 2'd3) begin
        write_row <= (write_row == LAST_ROW) ? 3'd0 : write_row + 3'd1;
        write_lap <= write_lap ^ (write_row == LAST_ROW);
      end
    end
  end

  // Offer complete rows
  assign row_available = {write_lap, write_row} != {take_lap, take_row};
  assign row_pixel     = pixel_q[take_row];
  assign row_last      = last_q[take_row];

  // Read samples and free each beat after its last sample
  assign read_beat = beat_q[{read_row, read_index[4:3]}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_row   <= '0;
      take_lap   <= 1'b0;
      read_row   <= '0;
      free_beat  <= '0;
      read_lap   <= 1'b0;
      read_count <= '0;
    end else begin
      if (row_take) begin
        take_row <= (take_row == LAST_ROW) ? 3'd0 : take_row + 3'd1;
        take_lap <= take_lap ^ (take_row == LAST_ROW);
      end
      if (read_enable) begin
        read_count <= read_beat[12 * read_index[2:0] +: 12];
        if (read_index[2:0] == 3'd7) begin
          free_beat <= free_beat + 2'd1;
        end
        if (read_index == 5'd31) begin
          read_row <= (read_row == LAST_ROW) ? 3'd0 : read_row + 3'd1;
          read_lap <= read_lap ^ (read_row == LAST_ROW);
        end
      end
    end
  end

endmodule
