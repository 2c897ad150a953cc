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
  localparam LEAK_EDGES = 1024;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg            faulty;
  reg            leaky;
  integer        idle_edges;
  reg [BITS-1:0] stored;
  string         pattern;
  string         path;
  integer        word;
  integer        fill_bit;

  // Tell whether the hierarchical path of this instance contains a text
  function automatic bit path_has(input string text);
    path_has = 1'b0;
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text)
        path_has = 1'b1;
    end
  endfunction

  // Match the fault patterns against this instance
  // They serve the BIST bench. The plusarg +sram_fault=TEXT makes bit 5 of
  // word 17 stuck at 0 in every instance whose hierarchical path contains
  // TEXT. With +sram_leak=TEXT that bit instead loses a stored 1 once its word
  // has gone LEAK_EDGES clock edges without a write, a retention fault that
  // only a long enough pause of the March test shows.
  initial begin
    faulty = 1'b0;
    leaky = 1'b0;
    idle_edges = 0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", pattern))
      faulty = path_has(pattern);
    if ($value$plusargs("sram_leak=%s", pattern))
      leaky = path_has(pattern);
    if (faulty)
      $display("%m: bit %0d of word %0d stuck at 0", FAULT_BIT, FAULT_WORD);
    if (leaky)
      $display("%m: bit %0d of word %0d loses a 1 after %0d edges without a write", FAULT_BIT, FAULT_WORD,
               LEAK_EDGES);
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
    // A write of the word in the same edge overrides the loss
    if (leaky && idle_edges >= LEAK_EDGES)
      mem[FAULT_WORD][FAULT_BIT] <= 1'b0;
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

  // Count the edges since the last write of the weak cell's word
  always @(posedge clk) begin
    if (!leaky)
      idle_edges <= 0;
    else if (ce_in === 1'b1 && we_in === 1'b1 && addr_in == FAULT_WORD)
      idle_edges <= 0;
    else if (idle_edges < LEAK_EDGES)
      idle_edges <= idle_edges + 1;
  end

endmodule
