// Resets used as data
module reset_data_bad (
  input  logic       clk,
  input  logic       ingest_clk,
  input  logic       tck,
  input  logic       rst_n,
  input  logic       ingest_rst_n,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       start,
  output logic       busy,
  output logic       level_high,
  output logic       ingest_seen,
  output logic       tap_on,
  output logic [2:0] tap_count
);

  logic       core_rst_n;
  logic       ingest_rst_core_n;
  logic       drain_rst_n;
  logic [3:0] level;

  // Synchronize both resets into the core
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ingest_reset_core (
    .clk       (clk),
    .rst_n_in  (ingest_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ingest_rst_core_n)
  );

  // Start only while the ingest side runs
  // The ingest reset reaches this flop as data, and no reset of it clears it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else if (start && ingest_rst_core_n) begin
      busy <= 1'b1;
    end else if (!start) begin
      busy <= 1'b0;
    end
  end

  // Count under both resets
  assign drain_rst_n = core_rst_n & ingest_rst_core_n;

  always_ff @(posedge clk) begin
    if (!drain_rst_n) begin
      level <= '0;
    end else if (start) begin
      level <= level + 4'd1;
    end
  end

  assign level_high = level[3];

  // Clear an ingest flop with the core's synchronizer
  always_ff @(posedge ingest_clk) begin
    if (!core_rst_n) begin
      ingest_seen <= 1'b0;
    end else begin
      ingest_seen <= start;
    end
  end

  // Count TAP resets with the reset itself as data
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_on <= 1'b0;
    end else begin
      tap_on <= 1'b1;
    end
  end

  always_ff @(posedge tck) begin
    tap_count <= tap_count + {2'd0, !trst_n};
  end

endmodule
