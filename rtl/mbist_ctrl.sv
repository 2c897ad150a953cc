// Memory BIST controller
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_enable,
  input  logic        start_toggle,
  input  logic [31:0] pause_cycles,
  output logic        bist_en,
  output logic        bist_we,
  output logic        bist_re,
  output logic        bist_data,
  output logic        bist_clr,
  output logic [7:0]  bist_addr,
  input  logic [31:0] fail_map,
  output logic        done,
  output logic        busy,
  output logic        fail,
  output logic [31:0] fail_map_q,
  output logic        done_event
);

  // Cycles from the last read to sampling fail_map
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    PAUSE,
    DRAIN,
    REPORT
  } state_t;

  state_t      state;
  logic [2:0]  element;
  logic        second;
  logic [7:0]  step;
  logic [31:0] pause_length;
  logic [31:0] pause_count;
  logic [3:0]  drain_count;
  logic        start_sync;
  logic        start_seen;
  logic        start_request;
  logic        accept;
  logic        single;
  logic        last_op;
  logic        last_step;
  logic        pause_next;
  logic        op_write;
  logic        op_read;
  logic        op_data;
  logic        descending;

  // Synchronize the start toggle
  // The synchronizer and the edge register keep loading during reset, so a
  // core reset alone never shows a toggle edge.
  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_toggle),
    .q     (start_sync)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_sync;
  end

  // Register the edge
  // The enable changes in the same TAP update as the toggle. The extra cycle
  // lets it through its own two-stage synchronizer even when a first stage
  // resolves one cycle late, so ctrl_enable must come straight from one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= start_sync ^ start_seen;
    end
  end

  assign accept = start_request & ctrl_enable & ~busy;

  // Copy the pause on an accepted start
  // A TAP reset clears MBIST_CTRL and a later update may rewrite it, so the
  // run reads only this copy. The field is written in the same update as the
  // toggle, at least three core cycles before the toggle's edge is accepted.
  always_ff @(posedge clk) begin
    if (accept) begin
      pause_length <= pause_cycles;
    end
  end

  // Decode the current step of the march
  assign single     = (element == 3'd0) | (element == 3'd5);
  assign last_op    = single | second;
  assign last_step  = last_op & (step == 8'd255);
  assign pause_next = (element == 3'd1) | (element == 3'd4);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write   = (element == 3'd0) | (~single & second);
  assign op_read    = ~op_write;
  assign op_data    = ~single & (second ? element[0] : ~element[0]);

  // Sequence the elements and pauses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      second      <= 1'b0;
      step        <= 8'd0;
      pause_count <= 32'd0;
      drain_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          state   <= MARCH;
          element <= 3'd0;
          second  <= 1'b0;
          step    <= 8'd0;
        end

        MARCH: begin
          second <= ~last_op;
          if (last_op) begin
            step <= step + 8'd1;
          end
          if (last_step) begin
            if (element == 3'd5) begin
              state       <= DRAIN;
              drain_count <= 4'd0;
            end else if (pause_next && pause_length != 32'd0) begin
              state       <= PAUSE;
              pause_count <= pause_length;
            end else begin
              element <= element + 3'd1;
            end
          end
        end

        PAUSE: begin
          pause_count <= pause_count - 32'd1;
          if (pause_count == 32'd1) begin
            state   <= MARCH;
            element <= element + 3'd1;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= REPORT;
          end
        end

        REPORT: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drive the collar command bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en   <= 1'b0;
      bist_we   <= 1'b0;
      bist_re   <= 1'b0;
      bist_data <= 1'b0;
      bist_clr  <= 1'b0;
      bist_addr <= 8'd0;
    end else begin
      bist_en   <= ctrl_enable | busy;
      bist_we   <= (state == MARCH) & op_write;
      bist_re   <= (state == MARCH) & op_read;
      bist_data <= op_data;
      bist_clr  <= state == CLEAR;
      bist_addr <= step ^ {8{descending}};
    end
  end

  // Report the run
  // The fail map settles one cycle ahead of done, so the TAP never sees done
  // with a stale map.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      done_event <= 1'b0;
      fail       <= 1'b0;
      fail_map_q <= 32'd0;
    end else begin
      done_event <= 1'b0;
      if (accept) begin
        busy <= 1'b1;
        done <= 1'b0;
      end
      if (state == DRAIN && drain_count == 4'(DRAIN_CYCLES - 1)) begin
        fail       <= |fail_map;
        fail_map_q <= fail_map;
      end
      if (state == REPORT) begin
        busy       <= 1'b0;
        done       <= 1'b1;
        done_event <= 1'b1;
      end
    end
  end

endmodule
