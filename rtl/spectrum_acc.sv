// Partial spectrum accumulator
module spectrum_acc #(
  parameter int W = ssb_pkg::FFT_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,

  // weighted samples
  input  logic         in_valid,
  input  logic         in_write,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [9:0]   in_addr,
  input  logic [W+1:0] in_re,
  input  logic [W+1:0] in_im,

  // tile control
  input  logic         tile_start,
  input  logic         tile_empty,
  output logic         tile_done,

  // honoured reduction reads
  input  logic         red_rd,
  input  logic [9:0]   red_addr,
  output logic [63:0]  red_data,

  // memory test of the four banks
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_data,
  input  logic         bist_clr,
  input  logic [7:0]   bist_addr,
  output logic [3:0]   bist_fail
);

  typedef struct packed {
    logic       valid;
    logic       write;
    logic       first;
    logic       last;
    logic [9:0] addr;
  } tag_t;

  // Word 32 qy + qx sits in bank {qy[4], qy[0]}. Samples of a stack arrive
  // column by column with qy running in natural or bit-reversed order, and
  // the write trails the read by three samples, an odd distance, so the read
  // and the write of one cycle never share a bank.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] bank_of(input logic [9:0] addr);
    return {addr[9], addr[5]};
  endfunction

  function automatic logic [7:0] row_of(input logic [9:0] addr);
    return {addr[8:6], addr[4:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  tag_t               tag1_q;
  tag_t               tag2_q;
  logic               valid3_q;
  logic               write3_q;
  logic               last3_q;
  logic [9:0]         addr3_q;
  logic [W+1:0]       re1_q;
  logic [W+1:0]       im1_q;
  logic [W+1:0]       re2_q;
  logic [W+1:0]       im2_q;
  logic [3:1]         hit;
  logic [3:1]         hit1_q;
  logic               hit2_q;
  logic               read_sample;
  logic               read_any;
  logic [1:0]         read_bank;
  logic [7:0]         read_row;
  logic [1:0]         read_bank_q;
  logic [63:0]        read_word;
  logic [63:0]        fetched;
  logic [63:0]        base_q;
  logic [63:0]        base;
  logic [63:0]        sum_q;
  logic [63:0]        hold_q;
  logic               holds_data;
  logic               red_pending_q;

  logic [3:0]         bank_ce;
  logic [3:0]         bank_we;
  logic [3:0][7:0]    bank_addr;
  logic [3:0][63:0]   bank_rdata;

  // Stage 0: find the newest write of the same word still in flight
  assign hit[1] = in_write & tag1_q.write & (in_addr == tag1_q.addr);
  assign hit[2] = in_write & tag2_q.write & (in_addr == tag2_q.addr);
  assign hit[3] = in_write & write3_q & (in_addr == addr3_q);

  // A first-stack sample writes without reading, and a forwarded word is
  // not read, which also keeps the read off the bank written three samples
  // earlier
  assign read_sample = in_write & ~in_first & ~(|hit);
  assign read_any    = read_sample | red_rd;
  assign read_bank   = red_rd ? bank_of(red_addr) : bank_of(in_addr);
  assign read_row    = red_rd ? row_of(red_addr) : row_of(in_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag1_q        <= '0;
      re1_q         <= '0;
      im1_q         <= '0;
      hit1_q        <= '0;
      read_bank_q   <= '0;
      red_pending_q <= 1'b0;
    end else begin
      tag1_q        <= '{valid: in_valid, write: in_write, first: in_first, last: in_last, addr: in_addr};
      re1_q         <= in_re;
      im1_q         <= in_im;
      hit1_q        <= hit;
      read_bank_q   <= read_bank;
      red_pending_q <= red_rd & holds_data;
    end
  end

  // Stage 1: take the word from the bank or from a write two or three
  // samples ahead
  assign read_word = bank_rdata[read_bank_q];
  assign fetched   = hit1_q[2] ? sum_q : (hit1_q[3] ? hold_q : read_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag2_q <= '0;
      re2_q  <= '0;
      im2_q  <= '0;
      hit2_q <= 1'b0;
      base_q <= '0;
    end else begin
      tag2_q <= tag1_q;
      re2_q  <= re1_q;
      im2_q  <= im1_q;
      hit2_q <= hit1_q[1];
      base_q <= fetched;
    end
  end

  // Stage 2: add, onto zero in the first stack or onto the previous sample's
  // result for the same word
  assign base = tag2_q.first ? '0 : (hit2_q ? sum_q : base_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3_q <= 1'b0;
      write3_q <= 1'b0;
      last3_q  <= 1'b0;
      addr3_q  <= '0;
      sum_q    <= '0;
      hold_q   <= '0;
    end else begin
      valid3_q <= tag2_q.valid;
      write3_q <= tag2_q.write;
      last3_q  <= tag2_q.last;
      addr3_q  <= tag2_q.addr;
      sum_q    <= {base[63:32] + 32'($signed(im2_q)), base[31:0] + 32'($signed(re2_q))};
      hold_q   <= sum_q;
    end
  end

  // Stage 3: write back, then report the tile's last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done  <= 1'b0;
      holds_data <= 1'b0;
    end else begin
      tile_done <= (valid3_q & last3_q) | tile_empty;
      if (tile_start) begin
        holds_data <= 1'b0;
      end else if (write3_q) begin
        holds_data <= 1'b1;
      end
    end
  end

  // Return the reduction word, zero unless a read of accumulated data was
  // honoured
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      red_data <= '0;
    end else begin
      red_data <= red_pending_q ? read_word : '0;
    end
  end

  // Drive the bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b]   = write3_q & (bank_of(addr3_q) == 2'(b));
      bank_ce[b]   = bank_we[b] | (read_any & (read_bank == 2'(b)));
      bank_addr[b] = bank_we[b] ? row_of(addr3_q) : read_row;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bist_collar #(.WIDTH(64)) u_collar (
      .clk       (clk),
      .rst_n     (rst_n),
      .ce        (bank_ce[b]),
      .we        (bank_we[b]),
      .addr      (bank_addr[b]),
      .wdata     (sum_q),
      .rdata     (bank_rdata[b]),
      .bist_en   (bist_en),
      .bist_we   (bist_we),
      .bist_re   (bist_re),
      .bist_data (bist_data),
      .bist_clr  (bist_clr),
      .bist_addr (bist_addr),
      .fail      (bist_fail[b])
    );
  end

endmodule
