// Stack read engine
module axi_rd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,

  // tile, held by the tile controller while it is processed
  input  logic         start,
  input  logic [28:0]  stack_page,
  input  logic [4:0]   region_x,
  input  logic [4:0]   region_y,

  // row credits, one pulse from a partition for each row it drained
  input  logic [3:0]   stk_ready,

  // rows to the deal, in request order
  input  logic         row_room,
  output logic         row_valid,
  output logic [1:0]   row_part,
  output logic         row_last,
  output logic [9:0]   row_pixel,
  output logic         rd_error,

  // read address channel
  output logic [3:0]   mem_arid,
  output logic [39:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic         mem_arvalid,
  input  logic         mem_arready,

  // read data channel; the data goes straight to the deal, and with one ID
  // and one beat a request, rid and rlast carry nothing new
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   mem_rid,
  input  logic         mem_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rvalid,
  output logic         mem_rready
);

  // Rows that a partition's stack FIFO holds
  localparam logic [2:0] ROW_CREDITS = 3'd5;
  localparam int TAG_DEPTH = 4 * ROW_CREDITS;
  localparam logic [4:0] TAG_LAST = 5'(TAG_DEPTH - 1);

  // region base; a stack lies at most 1,023 pages above it, so each stack
  // keeps its low page bits and a carry into the high ones
  logic [18:0]      base_high;
  logic [18:0]      base_high_next;

  // stack enumerator, in region order
  logic             next_active;
  logic [4:0]       next_x;
  logic [4:0]       next_y;
  logic [10:0]      next_low;
  logic [1:0]       next_part;
  logic             next_last;
  logic             assign_stack;

  // stack being read for each partition
  logic [3:0]       cur_valid;
  logic [10:0]      cur_low [4];
  logic [4:0]       cur_row [4];
  logic [2:0]       credit  [4];
  logic [3:0]       credit_return;

  // pixels of each partition's stacks from assignment to the last row's
  // delivery; the credits keep at most two stacks of a partition open
  logic [9:0]       pixel_queue [4][2];
  logic [3:0]       pixel_head;
  logic [3:0]       pixel_tail;

  // partition and last-row flag of each request, in request order
  logic [2:0]       tag [TAG_DEPTH];
  logic [4:0]       tag_head;
  logic [4:0]       tag_tail;

  logic [3:0]       eligible;
  logic [1:0]       rr_next;
  logic [1:0]       grant;
  logic             grant_any;
  logic             ar_free;
  logic             issue;
  logic [10:0]      grant_low;

  assign next_last    = next_x == region_x && next_y == region_y;
  assign assign_stack = next_active && !cur_valid[next_part];

  // Enumerate the region's stacks, stack s to partition s mod 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_high      <= '0;
      base_high_next <= '0;
      next_active    <= 1'b0;
      next_x         <= '0;
      next_y         <= '0;
      next_low       <= '0;
      next_part      <= '0;
    end else if (start) begin
      base_high      <= stack_page[28:10];
      base_high_next <= stack_page[28:10] + 19'd1;
      next_active    <= 1'b1;
      next_x         <= '0;
      next_y         <= '0;
      next_low       <= {1'b0, stack_page[9:0]};
      next_part      <= '0;
    end else if (assign_stack) begin
      next_low  <= next_low + 11'd1;
      next_part <= next_part + 2'd1;
      if (next_last) begin
        next_active <= 1'b0;
      end
      if (next_x == region_x) begin
        next_x <= '0;
        next_y <= next_y + 5'd1;
      end else begin
        next_x <= next_x + 5'd1;
      end
    end
  end

  // Round-robin choice among partitions with a stack and a row credit; a
  // credit returned in the last cycle counts at once
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eligible[k] = cur_valid[k] && (credit[k] != 3'd0 || credit_return[k]);
    end
    grant     = rr_next;
    grant_any = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[2'(rr_next + 2'(i))]) begin
        grant     = 2'(rr_next + 2'(i));
        grant_any = 1'b1;
      end
    end
  end

  assign ar_free   = !mem_arvalid || mem_arready;
  assign issue     = ar_free && grant_any && !hold;
  assign grant_low = cur_low[grant];

  // Read address channel, one row a request at stack_base + 2048 s + 64 y
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_arvalid <= 1'b0;
      mem_araddr  <= '0;
      rr_next     <= '0;
    end else if (issue) begin
      mem_arvalid <= 1'b1;
      mem_araddr  <= {grant_low[10] ? base_high_next : base_high, grant_low[9:0], cur_row[grant], 6'd0};
      rr_next     <= grant + 2'd1;
    end else if (mem_arready) begin
      mem_arvalid <= 1'b0;
    end
  end

  assign mem_arid  = 4'd0;
  assign mem_arlen = 8'd0;

  // Per-partition stack and row state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= '0;
      for (int k = 0; k < 4; k++) begin
        cur_low[k] <= '0;
        cur_row[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (issue && grant == 2'(k)) begin
          cur_row[k] <= cur_row[k] + 5'd1;
          if (cur_row[k] == 5'd31) begin
            cur_valid[k] <= 1'b0;
          end
        end else if (assign_stack && next_part == 2'(k)) begin
          cur_valid[k] <= 1'b1;
          cur_low[k]   <= next_low;
          cur_row[k]   <= '0;
        end
      end
    end
  end

  // Row credits: five after reset, one taken by each request, one returned by each pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int k = 0; k < 4; k++) begin
        credit[k] <= ROW_CREDITS;
      end
    end else begin
      credit_return <= stk_ready;
      for (int k = 0; k < 4; k++) begin
        credit[k] <= credit[k] + 3'(credit_return[k]) - 3'(issue && grant == 2'(k));
      end
    end
  end

  // Queue each stack's pixel, and free it with the stack's last row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_head <= '0;
      pixel_tail <= '0;
      for (int k = 0; k < 4; k++) begin
        pixel_queue[k][0] <= '0;
        pixel_queue[k][1] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (assign_stack && next_part == 2'(k)) begin
          pixel_queue[k][pixel_tail[k]] <= {next_y, next_x};
          pixel_tail[k]                 <= !pixel_tail[k];
        end
        if (row_valid && row_last && row_part == 2'(k)) begin
          pixel_head[k] <= !pixel_head[k];
        end
      end
    end
  end

  // Tag each request; the credits bound the requests in flight to the tag depth
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_tail <= '0;
      for (int i = 0; i < TAG_DEPTH; i++) begin
        tag[i] <= '0;
      end
    end else if (issue) begin
      tag[tag_tail] <= {grant, cur_row[grant] == 5'd31};
      tag_tail      <= (tag_tail == TAG_LAST) ? 5'd0 : tag_tail + 5'd1;
    end
  end

  // Take a row when the deal has room; rows return in request order
  assign mem_rready           = row_room;
  assign row_valid            = mem_rvalid && row_room;
  assign {row_part, row_last} = tag[tag_head];
  assign row_pixel            = pixel_queue[row_part][pixel_head[row_part]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head <= '0;
      rd_error <= 1'b0;
    end else begin
      rd_error <= row_valid && mem_rresp != 2'b00;
      if (row_valid) begin
        tag_head <= (tag_head == TAG_LAST) ? 5'd0 : tag_head + 5'd1;
      end
    end
  end

endmodule
