// Ingest clock-crossing FIFO
module ingest_fifo (
  // write side, ingest_clk
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_push,
  input  logic [193:0] wr_entry,
  output logic [4:0]   wr_level,
  // read side, clk
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic         rd_valid,
  output logic [193:0] rd_entry,
  input  logic         rd_pop
);
  localparam int DEPTH = 16;

  logic [193:0] entries [DEPTH];
  logic [4:0]   write_count;
  logic [4:0]   write_gray;
  logic [4:0]   read_gray_sync;
  logic [4:0]   read_count_sync;
  logic [4:0]   write_count_next;
  logic [4:0]   read_count;
  logic [4:0]   read_gray;
  logic [4:0]   write_gray_sync;
  logic [4:0]   read_count_next;
  logic         empty;
  logic         load;

  // Write side
  assign write_count_next = write_count + 5'(wr_push);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    always_ff @(posedge wr_clk) begin
      if (!wr_rst_n) begin
        entries[slot] <= '0;
      end else if (wr_push && (write_count[3:0] == 4'(slot))) begin
        entries[slot] <= wr_entry;
      end
    end
  end

  sync_2ff #(.WIDTH(5)) u_read_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Convert the synchronized read pointer to binary
  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      read_count_sync[bit_index] = ^(read_gray_sync >> bit_index);
    end
  end

  assign wr_level = write_count - read_count_sync;

  // Read side
  sync_2ff #(.WIDTH(5)) u_write_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign empty = (read_gray == write_gray_sync);
  assign load = !empty && (!rd_valid || rd_pop);
  assign read_count_next = read_count + 5'(load);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
      rd_entry <= '0;
    end else begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
      if (load) begin
        rd_valid <= 1'b1;
        rd_entry <= entries[read_count[3:0]];
      end else if (rd_pop) begin
        rd_valid <= 1'b0;
      end
    end
  end

endmodule
