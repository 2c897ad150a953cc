// Partial spectrum reduction
module reduce (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  output logic            reads_done,

  // lockstep read of the four partitions
  output logic            red_rd,
  output logic [9:0]      red_addr,
  input  logic [3:0][63:0] red_data,

  // spectrum beats to the write engine, held until their data is written
  output logic            spec_valid,
  input  logic            spec_ready,
  input  logic            spec_written,
  output logic [511:0]    spec_data
);

  logic             active;
  logic [9:0]       next_addr;
  logic [9:0]       accept_addr;
  logic             issue;
  logic             pause;
  logic             beat_busy;
  logic             beat_pending;
  logic             beat_full;
  logic             accept;
  logic             drop;
  logic [2:0]       read_pipe;
  logic             in_valid;
  logic [3:0][63:0] in_word;
  logic [1:0][31:0] csa_sum;
  logic [1:0][31:0] csa_carry;
  logic [1:0][31:16] part_sum_high;
  logic [1:0][31:16] part_carry_high;
  logic [1:0][16:0] part_low;
  logic             sum_valid;
  logic [63:0]      sum_word;
  logic [7:0][63:0] pack;

  // The pack is the write data of its beat, so a sum that finds the beat not
  // yet written is dropped, and the reads restart at its address. The
  // partition words are not cleared by a read, so a repeated read returns the
  // same word, and the pipeline can't be stalled, because the macros return a
  // word in one cycle only.
  assign accept = sum_valid && !beat_busy;
  assign drop   = sum_valid && beat_busy;

  // Offer the beat as its eighth word lands, so that the write starts with
  // the pack complete
  assign beat_full  = accept && accept_addr[2:0] == 3'd7;
  assign spec_valid = beat_full || beat_pending;
  assign spec_data  = pack;

  // One idle cycle after every eight reads lets the beat's write data go
  // before the next word arrives, when the channel is ready
  assign issue = active && !pause && !drop;

  // Read sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      pause     <= 1'b0;
      next_addr <= '0;
      red_rd    <= 1'b0;
      red_addr  <= '0;
    end else begin
      red_rd <= issue;
      pause  <= issue && next_addr[2:0] == 3'd7;
      if (drop) begin
        active    <= 1'b1;
        next_addr <= accept_addr;
      end else if (issue) begin
        red_addr  <= next_addr;
        next_addr <= next_addr + 10'd1;
        if (next_addr == 10'd1023) begin
          active <= 1'b0;
        end
      end else if (start) begin
        active    <= 1'b1;
        next_addr <= '0;
      end
    end
  end

  // Track reads to the top's input flops: partition in flop, SRAM, partition
  // out flop; a drop discards every read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else if (drop) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], red_rd};
    end
  end

  // Compress the four words of each 32-bit part to a sum and a carry vector
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] d;
      logic [31:0] first_sum;
      logic [31:0] first_carry;
      a = in_word[0][32*h +: 32];
      b = in_word[1][32*h +: 32];
      c = in_word[2][32*h +: 32];
      d = in_word[3][32*h +: 32];
      first_sum    = a ^ b ^ c;
      first_carry  = ((a & b) | (a & c) | (b & c)) << 1;
      csa_sum[h]   = first_sum ^ first_carry ^ d;
      csa_carry[h] = ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1;
    end
  end

  // Land the partition words, then add in two stages, each 32-bit part
  // modulo 2^32. The carry-propagate add is split at bit 16 so that neither
  // stage holds a full 32-bit carry chain after the compressor, and the second
  // stage writes the pack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      in_valid  <= read_pipe[2] && !drop;
      sum_valid <= in_valid && !drop;
    end
  end

  // Carry the words and partial sums, which the valid flags qualify, without
  // a reset
  always_ff @(posedge clk) begin
    in_word <= red_data;
    for (int h = 0; h < 2; h++) begin
      part_low[h]        <= {1'b0, csa_sum[h][15:0]} + {1'b0, csa_carry[h][15:0]};
      part_sum_high[h]   <= csa_sum[h][31:16];
      part_carry_high[h] <= csa_carry[h][31:16];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_high
    assign sum_word[32*h +: 32] = {part_sum_high[h] + part_carry_high[h] + 16'(part_low[h][16]), part_low[h][15:0]};
  end

  // Pack eight words a beat, word i in bits 64i+63:64i
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_addr  <= '0;
      beat_busy    <= 1'b0;
      beat_pending <= 1'b0;
      reads_done   <= 1'b0;
    end else begin
      reads_done <= accept && accept_addr == 10'd1023;
      if (start) begin
        accept_addr <= '0;
      end else if (accept) begin
        accept_addr <= accept_addr + 10'd1;
      end
      if (beat_full) begin
        beat_busy <= 1'b1;
      end else if (spec_written) begin
        beat_busy <= 1'b0;
      end
      beat_pending <= spec_valid && !spec_ready;
    end
  end

  // Store the summed words, which beat_full qualifies, without a reset
  always_ff @(posedge clk) begin
    if (accept) begin
      pack[accept_addr[2:0]] <= sum_word;
    end
  end

endmodule
