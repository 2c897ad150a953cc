// Transpose buffer
module transpose_buf #(
  parameter int W = ssb_pkg::FFT_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,

  // row results, consecutive positions of a row
  input  logic         write_valid,
  input  logic [4:0]   write_row,
  input  logic [4:0]   write_position,
  input  logic [W-1:0] write_re,
  input  logic [W-1:0] write_im,

  // column reads, one row a cycle
  input  logic         read_valid,
  input  logic [4:0]   read_row,
  input  logic [4:0]   read_position,
  output logic [W-1:0] read_re,
  output logic [W-1:0] read_im,

  // memory test of both banks
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_data,
  input  logic         bist_clr,
  input  logic [7:0]   bist_addr,
  output logic [1:0]   bist_fail
);

  logic [W-1:0] even_re;
  logic [W-1:0] even_im;
  logic         pending;
  logic         pending_bank;
  logic [7:0]   pending_addr;
  logic [63:0]  pending_word;
  logic         issue;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr [2];
  logic [63:0]  bank_wdata;
  // The bits above 2 W of each half are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  bank_rdata [2];
  logic [63:0]  read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   read_bank_q;
  logic [1:0]   read_half_q;
  logic [2*W-1:0] read_sample;
  logic         test_enable;
  logic         test_write;
  logic         test_read;
  logic         test_data;
  logic         test_clear;
  logic [7:0]   test_addr;

  // Pair two consecutive positions of a row into one word
  // Bank is the row parity and the word address is {row / 2, position / 2}, so
  // a column read walks both banks in turn and leaves each bank idle every
  // other cycle. A word waits here at most one cycle for its bank to be idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_re      <= '0;
      even_im      <= '0;
      pending      <= 1'b0;
      pending_bank <= 1'b0;
      pending_addr <= '0;
      pending_word <= '0;
    end else begin
      if (write_valid & ~write_position[0]) begin
        even_re <= write_re;
        even_im <= write_im;
      end
      if (write_valid & write_position[0]) begin
        pending      <= 1'b1;
        pending_bank <= write_row[0];
        pending_addr <= {write_row[4:1], write_position[4:1]};
        pending_word <= {32'({write_im, write_re}), 32'({even_im, even_re})};
      end else if (issue) begin
        pending      <= 1'b0;
      end
    end
  end

  assign issue = pending & ~(read_valid & (read_row[0] == pending_bank));

  // Register the bank ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce      <= '0;
      bank_we      <= '0;
      bank_addr[0] <= '0;
      bank_addr[1] <= '0;
      bank_wdata   <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (read_valid & (read_row[0] == 1'(b))) begin
          bank_ce[b]   <= 1'b1;
          bank_we[b]   <= 1'b0;
          bank_addr[b] <= {read_row[4:1], read_position[4:1]};
        end else if (issue & (pending_bank == 1'(b))) begin
          bank_ce[b]   <= 1'b1;
          bank_we[b]   <= 1'b1;
          bank_addr[b] <= pending_addr;
        end else begin
          bank_ce[b]   <= 1'b0;
          bank_we[b]   <= 1'b0;
        end
      end
      if (issue) begin
        bank_wdata <= pending_word;
      end
    end
  end

  // Register the test bus once on its way to both collars
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_enable <= 1'b0;
      test_write  <= 1'b0;
      test_read   <= 1'b0;
      test_data   <= 1'b0;
      test_clear  <= 1'b0;
      test_addr   <= '0;
    end else begin
      test_enable <= bist_en;
      test_write  <= bist_we;
      test_read   <= bist_re;
      test_data   <= bist_data;
      test_clear  <= bist_clr;
      test_addr   <= bist_addr;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    bist_collar #(.WIDTH(64)) u_collar (
      .clk       (clk),
      .rst_n     (rst_n),
      .ce        (bank_ce[b]),
      .we        (bank_we[b]),
      .addr      (bank_addr[b]),
      .wdata     (bank_wdata),
      .rdata     (bank_rdata[b]),
      .bist_en   (test_enable),
      .bist_we   (test_write),
      .bist_re   (test_read),
      .bist_data (test_data),
      .bist_clr  (test_clear),
      .bist_addr (test_addr),
      .fail      (bist_fail[b])
    );
  end

  // Follow each read to its data cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_q <= '0;
      read_half_q <= '0;
    end else begin
      read_bank_q <= {read_bank_q[0], read_row[0]};
      read_half_q <= {read_half_q[0], read_position[0]};
    end
  end

  // Select the sample of the read word
  assign read_word   = bank_rdata[read_bank_q[1]];
  assign read_sample = read_half_q[1] ? read_word[32 +: 2 * W] : read_word[0 +: 2 * W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_re <= '0;
      read_im <= '0;
    end else begin
      read_re <= read_sample[W-1:0];
      read_im <= read_sample[2*W-1:W];
    end
  end

endmodule
