// Stack transform sequencer
module stack_engine #(
  parameter int W = ssb_pkg::FFT_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // stack input, from the partition's port flops
  input  logic [127:0] stk_data,
  input  logic         stk_valid,
  input  logic         stk_last,
  input  logic [9:0]   stk_pixel,
  output logic         stk_ready,

  // tile control
  input  logic         tile_start,
  input  logic [8:0]   tile_stacks,
  output logic         busy,

  // frequency samples in column-pass order
  output logic         spec_valid,
  output logic [W-1:0] spec_re,
  output logic [W-1:0] spec_im,
  output logic [4:0]   spec_qx,
  output logic [4:0]   spec_qy,
  output logic [9:0]   spec_pixel,
  output logic         spec_first,
  output logic         spec_tile_last,

  // memory test of the transpose banks
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_data,
  input  logic         bist_clr,
  input  logic [7:0]   bist_addr,
  output logic [1:0]   bist_fail
);

  // Frame kinds
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] ROW = 2'd1;
  localparam logic [1:0] COLUMN = 2'd2;

  // The next frame is chosen three cycles ahead, the lead of a transpose read
  localparam logic [4:0] DECIDE_PHASE = 5'd28;
  localparam logic [4:0] READ_LEAD = 5'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [4:0] index;
  } frame_t;

  typedef struct packed {
    logic [9:0] pixel;
    logic       first;
    logic       last;
  } stack_t;

  function automatic logic [4:0] bit_reverse(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  logic [4:0]   phase;
  logic [4:0]   next_phase;
  frame_t       lead;
  frame_t       current;
  frame_t       previous;
  logic [1:0]   older_kind;
  frame_t       output_frame;
  stack_t       row_stack;
  stack_t       column_stack;
  stack_t       output_stack;
  stack_t       started_stack;
  logic [8:0]   stacks_left;
  logic         first_pending;
  logic         row_active;
  logic [4:0]   row_next;
  logic         column_active;
  logic [4:0]   column_next;
  logic         decide;
  logic         start_stack;
  logic         take_row;
  logic [4:0]   row_index;
  logic         rows_done;

  logic         row_available;
  logic [9:0]   row_pixel;
  logic         row_last;
  logic         fifo_read;
  logic [11:0]  fifo_count;
  logic [W-1:0] column_re;
  logic [W-1:0] column_im;
  logic [W-1:0] fft_in_re;
  logic [W-1:0] fft_in_im;
  logic [W-1:0] fft_out_re;
  logic [W-1:0] fft_out_im;
  logic [4:0]   fft_out_index;
  logic         fft_run;
  logic         fft_clk;

  // Count sample positions; frames start at phase 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= '0;
      next_phase <= 5'd1;
    end else begin
      phase      <= next_phase;
      next_phase <= next_phase + 5'd1;
    end
  end

  // Choose the next frame: columns first, then rows of the stack in its row
  // pass, then the first row of a new stack
  assign decide      = phase == DECIDE_PHASE;
  assign start_stack = ~row_active & (stacks_left != 9'd0);
  assign take_row    = decide & ~column_active & row_available & (row_active | start_stack);
  assign row_index   = row_active ? row_next : 5'd0;
  assign rows_done   = (row_index == 5'd31) | row_last;

  assign started_stack.pixel = row_pixel;
  assign started_stack.first = first_pending;
  assign started_stack.last  = stacks_left == 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      stacks_left   <= '0;
      first_pending <= 1'b0;
      row_active    <= 1'b0;
      row_next      <= '0;
      column_active <= 1'b0;
      column_next   <= '0;
      row_stack     <= '0;
      column_stack  <= '0;
      lead          <= '0;
    end else begin
      // Accept a tile
      if (tile_start & ~busy) begin
        busy          <= tile_stacks != 9'd0;
        stacks_left   <= tile_stacks;
        first_pending <= 1'b1;
      end else if (spec_tile_last) begin
        busy          <= 1'b0;
      end

      if (decide) begin
        if (column_active) begin
          lead.kind  <= COLUMN;
          lead.index <= column_next;
          column_next <= column_next + 5'd1;
          if (column_next == 5'd31) begin
            column_active <= 1'b0;
          end
        end else if (take_row) begin
          lead.kind  <= ROW;
          lead.index <= row_index;
          row_next   <= row_index + 5'd1;
          if (start_stack) begin
            row_stack     <= started_stack;
            stacks_left   <= stacks_left - 9'd1;
            first_pending <= 1'b0;
          end
          // Start the column pass right behind the last row
          if (rows_done) begin
            row_active    <= 1'b0;
            column_active <= 1'b1;
            column_next   <= '0;
            column_stack  <= start_stack ? started_stack : row_stack;
          end else begin
            row_active    <= 1'b1;
          end
        end else begin
          lead.kind  <= EMPTY;
          lead.index <= '0;
        end
      end
    end
  end

  // Advance the frames at the frame boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current    <= '0;
      previous   <= '0;
      older_kind <= EMPTY;
    end else if (phase == 5'd31) begin
      current    <= lead;
      previous   <= current;
      older_kind <= previous.kind;
    end
  end

  // Row samples
  stack_fifo u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .stk_data      (stk_data),
    .stk_valid     (stk_valid),
    .stk_last      (stk_last),
    .stk_pixel     (stk_pixel),
    .stk_ready     (stk_ready),
    .row_available (row_available),
    .row_pixel     (row_pixel),
    .row_last      (row_last),
    .row_take      (take_row),
    .read_enable   (fifo_read),
    .read_index    (next_phase),
    .read_count    (fifo_count)
  );

  assign fifo_read = (phase == 5'd31) ? (lead.kind == ROW) : (current.kind == ROW);

  // Feed the transform
  assign fft_in_re = (current.kind == ROW) ? W'(fifo_count) << (W - 14) : column_re;
  assign fft_in_im = (current.kind == ROW) ? '0 : column_im;

  // Stop the transform clock once no frame is in flight
  // Only empty frames are inside then, and the stage positions follow
  // in_index, so the first frame presented after a stop comes out intact.
  assign fft_run = (current.kind != EMPTY) | (previous.kind != EMPTY) | (older_kind != EMPTY);

  clock_gate u_fft_gate (
    .clk       (clk),
    .enable    (fft_run | ~rst_n),
    .test_mode (test_mode),
    .gclk      (fft_clk)
  );

  fft32 u_fft (
    .clk       (fft_clk),
    .rst_n     (rst_n),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .in_index  (phase),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im),
    .out_index (fft_out_index)
  );

  // Follow each frame to the transform output
  // The transform latency lies between one and two frames, so the frame
  // leaving it was presented before the current one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_frame <= '0;
      output_stack <= '0;
    end else if (fft_out_index == 5'd31) begin
      output_frame <= previous;
      if (previous.kind == COLUMN && previous.index == 5'd0) begin
        output_stack <= column_stack;
      end
    end
  end

  // Rows to the transpose buffer, columns out
  transpose_buf u_transpose (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_valid    (output_frame.kind == ROW),
    .write_row      (output_frame.index),
    .write_position (fft_out_index),
    .write_re       (fft_out_re),
    .write_im       (fft_out_im),
    .read_valid     (lead.kind == COLUMN),
    .read_row       (phase + READ_LEAD),
    .read_position  (lead.index),
    .read_re        (column_re),
    .read_im        (column_im),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_data      (bist_data),
    .bist_clr       (bist_clr),
    .bist_addr      (bist_addr),
    .bist_fail      (bist_fail)
  );

  assign spec_valid     = output_frame.kind == COLUMN;
  assign spec_re        = fft_out_re;
  assign spec_im        = fft_out_im;
  assign spec_qx        = bit_reverse(output_frame.index);
  assign spec_qy        = bit_reverse(fft_out_index);
  assign spec_pixel     = output_stack.pixel;
  assign spec_first     = output_stack.first;
  assign spec_tile_last = spec_valid & output_stack.last & (output_frame.index == 5'd31) & (fft_out_index == 5'd31);

endmodule
