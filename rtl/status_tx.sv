// Status message queue
module status_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        msg_push,
  // types are 1 to 3, and bits 47:37 of every message are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  msg_type,
  input  logic [58:0] msg_body,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] sts_tdata,
  output logic        sts_tvalid,
  input  logic        sts_tready,
  output logic        sts_tlast
);

  // Every message enters the queue, and the output register behind the pins
  // takes the oldest entry. Entries keep only the bits that a message can set.
  logic [50:0] queue_data [3];
  logic [50:0] out_data;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic        dropped;
  logic        queue_empty;
  logic        out_free;
  logic        pop;
  logic        accept;
  logic [50:0] message;

  assign queue_empty = queue_count == 2'd0;

  // Room is judged on the count at the start of the cycle, so sts_tready
  // reaches only the output register, the head pointer and the count. A slot
  // that this cycle's transfer frees is not counted as room.
  assign accept = msg_push && queue_count != 2'd3;

  // Mark the first message after a loss
  assign message = {msg_type[1:0], dropped, msg_body[58:48], msg_body[36:0]};

  // Output register
  assign out_free = !sts_tvalid || sts_tready;
  assign pop      = out_free && !queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_tvalid <= 1'b0;
      out_data   <= '0;
    end else begin
      if (out_free) begin
        sts_tvalid <= !queue_empty;
      end
      if (pop) begin
        out_data <= queue_data[queue_head];
      end
    end
  end

  // Queue behind the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      for (int i = 0; i < 3; i++) begin
        queue_data[i] <= '0;
      end
    end else begin
      if (accept) begin
        queue_data[queue_tail] <= message;
        queue_tail             <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      if (accept && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (!accept && pop) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // Loss flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (msg_push) begin
      dropped <= !accept;
    end
  end

  assign sts_tdata = {2'd0, out_data[50:37], 11'd0, out_data[36:0]};
  assign sts_tlast = 1'b1;

endmodule
