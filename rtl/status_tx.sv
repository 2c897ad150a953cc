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

  // The output register holds the oldest message, so the queue proper has
  // three entries. Entries keep only the bits that a message can set.
  logic [50:0] queue_data [3];
  logic [50:0] out_data;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic        dropped;
  logic        out_free;
  logic        queue_empty;
  logic        queue_full;
  logic        pop;
  logic        direct;
  logic        accept;
  logic [50:0] message;

  assign out_free    = !sts_tvalid || sts_tready;
  assign queue_empty = queue_count == 2'd0;
  assign queue_full  = queue_count == 2'd3;
  assign pop         = out_free && !queue_empty;
  assign direct      = out_free && queue_empty;

  // A slot freed by this cycle's transfer counts as room
  assign accept = msg_push && (direct || !queue_full || pop);

  // Mark the first message after a loss
  assign message = {msg_type[1:0], dropped, msg_body[58:48], msg_body[36:0]};

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_tvalid <= 1'b0;
      out_data   <= '0;
    end else if (out_free) begin
      if (pop) begin
        sts_tvalid <= 1'b1;
        out_data   <= queue_data[queue_head];
      end else if (accept) begin
        sts_tvalid <= 1'b1;
        out_data   <= message;
      end else begin
        sts_tvalid <= 1'b0;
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
      if (accept && !direct) begin
        queue_data[queue_tail] <= message;
        queue_tail             <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      if ((accept && !direct) && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (!(accept && !direct) && pop) begin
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
