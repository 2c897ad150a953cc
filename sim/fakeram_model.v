// Simulation model of the fakeram macros

module fakeram_model (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  localparam FAULT_WORD = 17;
  localparam FAULT_BIT = 5;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg            faulty;
  reg [BITS-1:0] stored;
  string         pattern;
  string         path;
  integer        i;
  integer        word;
  integer        fill_bit;

  // Match the fault pattern against this instance
  // The plusarg +sram_fault=TEXT makes bit 5 of word 17 stuck at 0 in every
  // instance whose hierarchical path contains TEXT. It serves the BIST bench.
  initial begin
    faulty = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      for (i = 0; i + pattern.len() <= path.len(); i = i + 1) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern)
          faulty = 1'b1;
      end
    end
    if (faulty)
      $display("%m: bit %0d of word %0d stuck at 0", FAULT_BIT, FAULT_WORD);
  end

  // Start from random contents and output, as a macro does after power-up
  initial begin
    for (word = 0; word < WORD_DEPTH; word = word + 1)
      for (fill_bit = 0; fill_bit < BITS; fill_bit = fill_bit + 32)
        mem[word][fill_bit +: 32] = $urandom;
    for (fill_bit = 0; fill_bit < BITS; fill_bit = fill_bit + 32)
      rd_out[fill_bit +: 32] = $urandom;
  end

  // Apply the stuck bit to a word being stored
  always @(*) begin
    stored = wd_in;
    if (faulty && addr_in == FAULT_WORD)
      stored[FAULT_BIT] = 1'b0;
  end

  // Write replaces the word and shows it, rd_out holds while ce_in is low
  // The kit's model ORs a write into the old word and returns unknown data
  // while ce_in is low, so the project simulates with this one.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= stored;
      rd_out <= stored;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      // Unknown control: the output and any word it may have written are lost
      rd_out <= {BITS{1'bx}};
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (word = 0; word < WORD_DEPTH; word = word + 1)
            mem[word] <= {BITS{1'bx}};
        end else begin
          mem[addr_in] <= {BITS{1'bx}};
        end
      end
    end
  end

endmodule
