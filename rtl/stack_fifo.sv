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

  localparam int BEATS = 16;
  localparam int ROWS = 4;

  logic [95:0] beat_q [BEATS];
  logic [9:0]  pixel_q [ROWS];
  logic [3:0]  last_q;
  logic [4:0]  write_pointer;
  logic [4:0]  free_pointer;
  logic [2:0]  take_pointer;
  logic [1:0]  read_row;
  logic        write;
  logic [95:0] counts;
  logic [95:0] read_beat;

  // Keep the 12-bit counts of a beat
  for (genvar j = 0; j < 8; j++) begin : g_lane
    assign counts[12 * j +: 12] = stk_data[16 * j +: 12];
  end

  // Drop a beat that finds no room; the row credits keep this from happening
  assign write = stk_valid & (write_pointer != {~free_pointer[4], free_pointer[3:0]});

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
      last_q        <= '0;
      write_pointer <= '0;
    end else if (write) begin
      beat_q[write_pointer[3:0]]  <= counts;
      pixel_q[write_pointer[3:2]] <= stk_pixel;
      last_q[write_pointer[3:2]]  <= stk_last;
      write_pointer               <= write_pointer + 5'd1;
    end
  end

  // Offer complete rows
  assign row_available = write_pointer[4:2] != take_pointer;
  assign row_pixel     = pixel_q[take_pointer[1:0]];
  assign row_last      = last_q[take_pointer[1:0]];

  // Read samples and free each beat after its last sample
  assign read_beat = beat_q[{read_row, read_index[4:3]}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_pointer <= '0;
      read_row     <= '0;
      free_pointer <= '0;
      read_count   <= '0;
    end else begin
      if (row_take) begin
        take_pointer <= take_pointer + 3'd1;
      end
      if (read_enable) begin
        read_count <= read_beat[12 * read_index[2:0] +: 12];
        if (read_index[2:0] == 3'd7) begin
          free_pointer <= free_pointer + 5'd1;
        end
        if (read_index == 5'd31) begin
          read_row <= read_row + 2'd1;
        end
      end
    end
  end

endmodule
