// Scan flush harness
module scan_harness (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // Drive every clock from clk
  // Each chain stays within one clock domain, so the domains need no
  // clocks of their own while the chains shift.
`ifdef SCAN_TOP
  ssb_top u_dut (
    .clk          (clk),
    .ingest_clk   (clk),
    .jtag_tck     (clk),
    .rst_n        (1'b1),
    .ingest_rst_n (1'b1),
    .jtag_trst_n  (1'b1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  ssb_part u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:0]),
    .scan_out  (scan_out[7:0])
  );

  assign scan_out[39:8] = '0;
`endif

endmodule
