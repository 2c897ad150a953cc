// Memory BIST collar
module bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // functional side
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  // BIST side
  input  logic             bist_en,
  input  logic             bist_we,
  input  logic             bist_re,
  input  logic             bist_data,
  input  logic             bist_clr,
  input  logic [7:0]       bist_addr,
  output logic             fail
);

  logic             mem_ce;
  logic             mem_we;
  logic [7:0]       mem_addr;
  logic [WIDTH-1:0] mem_wdata;
  logic             check_q;
  logic             expect_q;
  logic             mismatch;

  // Select the macro pins
  assign mem_ce    = bist_en ? (bist_we | bist_re) : ce;
  assign mem_we    = bist_en ? bist_we : we;
  assign mem_addr  = bist_en ? bist_addr : addr;
  assign mem_wdata = bist_en ? {WIDTH{bist_data}} : wdata;

  // Macro
  generate
    if (WIDTH == 128) begin : g_wide
      sram_256x128 u_sram (
        .clk   (clk),
        .ce    (mem_ce),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (mem_wdata),
        .rdata (rdata)
      );
    end else begin : g_narrow
      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (mem_ce),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (mem_wdata),
        .rdata (rdata)
      );
    end
  endgenerate

  // Remember what the read in flight expects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q  <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      check_q  <= bist_en & bist_re;
      expect_q <= bist_data;
    end
  end

  // Compare the read word with the background
  assign mismatch = check_q & (rdata != {WIDTH{expect_q}});

  // Keep the fail flag until cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clr) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
