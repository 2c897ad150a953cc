// Four-state run after reset
`timescale 1ns/1ps

module fourstate_tb;

  // Clocks
  logic clk = 0;
  logic ingest_clk = 0;
  logic jtag_tck = 0;

  always #0.46875 clk = ~clk;
  always #0.8 ingest_clk = ~ingest_clk;
  always #10 jtag_tck = ~jtag_tck;

  // Inputs, every one at a known value from time 0
  logic         rst_n = 1;
  logic         ingest_rst_n = 1;
  logic         jtag_trst_n = 1;
  logic         jtag_tms = 0;
  logic         jtag_tdi = 0;
  logic [255:0] det_tdata = 0;
  logic         det_tvalid = 0;
  logic         det_tlast = 0;
  logic         det_tuser = 0;
  logic         mem_awready = 1;
  logic         mem_wready = 1;
  logic [3:0]   mem_bid = 0;
  logic [1:0]   mem_bresp = 0;
  logic         mem_bvalid = 0;
  logic         mem_arready = 1;
  logic [3:0]   mem_rid = 0;
  logic [511:0] mem_rdata = 0;
  logic [1:0]   mem_rresp = 0;
  logic         mem_rlast = 0;
  logic         mem_rvalid = 0;
  logic         sts_tready = 1;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [39:0]  scan_in = 0;

  `include "ssb_top_dut.svh"

  // Output table
  // A control must be known in every sample, and a data output whenever its
  // valid is high.
  localparam int OUTPUTS = 20;
  localparam int CONTROLS = 15;

  string  names [OUTPUTS] = '{
    "jtag_tdo", "det_tready", "mem_awid", "mem_awlen", "mem_awvalid",
    "mem_wlast", "mem_wvalid", "mem_bready", "mem_arid", "mem_arlen",
    "mem_arvalid", "mem_rready", "sts_tvalid", "sts_tlast", "scan_out",
    "mem_awaddr", "mem_wdata", "mem_wstrb", "mem_araddr", "sts_tdata"
  };
  int     samples [OUTPUTS];
  int     unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit     checking = 0;

  function automatic bit known_output(int index);
    case (index)
      0:  return !$isunknown(jtag_tdo);
      1:  return !$isunknown(det_tready);
      2:  return !$isunknown(mem_awid);
      3:  return !$isunknown(mem_awlen);
      4:  return !$isunknown(mem_awvalid);
      5:  return !$isunknown(mem_wlast);
      6:  return !$isunknown(mem_wvalid);
      7:  return !$isunknown(mem_bready);
      8:  return !$isunknown(mem_arid);
      9:  return !$isunknown(mem_arlen);
      10: return !$isunknown(mem_arvalid);
      11: return !$isunknown(mem_rready);
      12: return !$isunknown(sts_tvalid);
      13: return !$isunknown(sts_tlast);
      14: return !$isunknown(scan_out);
      15: return !$isunknown(mem_awaddr);
      16: return !$isunknown(mem_wdata);
      17: return !$isunknown(mem_wstrb);
      18: return !$isunknown(mem_araddr);
      default: return !$isunknown(sts_tdata);
    endcase
  endfunction

  function automatic bit qualifier(int index);
    case (index)
      15: return mem_awvalid === 1'b1;
      16: return mem_wvalid === 1'b1;
      17: return mem_wvalid === 1'b1;
      18: return mem_arvalid === 1'b1;
      19: return sts_tvalid === 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void sample(int low, int high);
    for (int i = low; i <= high; i++) begin
      if (!checking || !qualifier(i))
        continue;
      samples[i]++;
      if (!known_output(i)) begin
        if (unknown[i] == 0)
          first_unknown[i] = $realtime;
        unknown[i]++;
      end
    end
  endfunction

  // Sample each output away from the edge that drives it
  always @(negedge clk)
    sample(2, OUTPUTS - 1);

  always @(negedge ingest_clk)
    sample(1, 1);

  always @(posedge jtag_tck)
    sample(0, 0);

  // Memory subordinate: every read returns one known beat, every write gets
  // an OKAY response once both its address and its data have arrived
  int          write_addresses = 0;
  int          write_beats = 0;
  int          responses = 0;
  int          spectrum_writes = 0;
  logic [3:0]  write_ids [$];
  logic [3:0]  read_ids [$];

  always @(posedge clk) begin
    if (mem_awvalid === 1'b1 && mem_awready) begin
      write_ids.push_back(mem_awid);
      write_addresses++;
    end
    if (mem_wvalid === 1'b1 && mem_wready)
      write_beats++;
    if (mem_arvalid === 1'b1 && mem_arready)
      read_ids.push_back(mem_arid);
    if (mem_bvalid && mem_bready === 1'b1) begin
      mem_bvalid <= 0;
      responses++;
    end else if (!mem_bvalid && responses < write_addresses && responses < write_beats) begin
      mem_bvalid <= 1;
      mem_bid <= write_ids[responses];
      if (write_ids[responses] == 4'd1)
        spectrum_writes++;
    end
    if (mem_rvalid && mem_rready === 1'b1) begin
      mem_rvalid <= 0;
    end else if (!mem_rvalid && read_ids.size() > 0) begin
      mem_rvalid <= 1;
      mem_rid <= read_ids.pop_front();
      mem_rlast <= 1;
      mem_rdata <= {32{16'h0A5C}};
    end
  end

  // Status messages
  int          tile_messages = 0;

  always @(posedge clk)
    if (sts_tvalid === 1'b1 && sts_tready && sts_tdata[63:60] == 4'd1)
      tile_messages++;

  // Send one beat on the detector stream
  task automatic detector_beat(input logic [255:0] data, input bit user);
    @(negedge ingest_clk);
    det_tdata = data;
    det_tuser = user;
    det_tvalid = 1;
    do
      @(posedge ingest_clk);
    while (det_tready !== 1'b1);
    @(negedge ingest_clk);
    det_tvalid = 0;
    det_tdata = 0;
    det_tuser = 0;
  endtask

  int cycles = 2000;
  int failures = 0;
  int waited;
  logic [255:0] beat0;
  logic [255:0] beat1;

  // Report every output up to a limit and finish
  task automatic report_outputs(input int count);
    for (int i = 0; i < count; i++) begin
      string kind;
      kind = (i < CONTROLS) ? "control" : "data while valid";
      if (unknown[i] > 0) begin
        failures++;
        $display("fourstate: FAIL %-11s %-16s unknown in %0d of %0d samples, first at %0.3f ns",
                 names[i], kind, unknown[i], samples[i], first_unknown[i]);
      end else if (samples[i] == 0) begin
        failures++;
        $display("fourstate: FAIL %-11s %-16s never sampled", names[i], kind);
      end else begin
        $display("fourstate: ok   %-11s %-16s known in %0d samples", names[i], kind, samples[i]);
      end
    end
    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d outputs", failures);
    $finish;
  endtask

  // Reset at the minimum lengths, run idle, then process one tile
  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // Assert the resets after time 0, so that the asynchronous ones see an edge
    #1;
    rst_n = 0;
    ingest_rst_n = 0;
    jtag_trst_n = 0;
    $display("fourstate: every input known, all three resets asserted at %0.3f ns", $realtime);

    // Release each reset after its minimum length
    fork
      begin
        fork
          repeat (8) @(posedge clk);
          repeat (4) @(posedge ingest_clk);
        join
        #0.05;
        rst_n = 1;
        ingest_rst_n = 1;
        $display("fourstate: rst_n and ingest_rst_n released at %0.3f ns, after 8 clk and 4 ingest_clk edges", $realtime);
      end
      begin
        #20;
        jtag_trst_n = 1;
        $display("fourstate: jtag_trst_n released at %0.3f ns, after 1 jtag_tck cycle", $realtime);
      end
    join
    checking = 1;

    // Run idle
    for (int block = 0; block < 4; block++) begin
      repeat (cycles / 4) @(posedge clk);
      $display("fourstate: %0d of %0d core cycles after the release", (block + 1) * (cycles / 4), cycles);
    end

    // Process a preloaded 1x1 tile, so that every data output is sampled while valid
    if ($test$plusargs("idle"))
      report_outputs(CONTROLS);
    beat0 = 0;
    beat0[15:10] = 6'd1;
    beat0[21:16] = 6'd1;
    beat0[31:22] = 10'd5;
    beat0[63:32] = 32'd2000;
    beat0[87:64] = 24'd1200;
    beat0[136] = 1'b1;
    beat1 = 0;
    beat1[39:0] = 40'h10_0000_0000;
    beat1[79:40] = 40'h10_0000_0000;
    beat1[119:80] = 40'h10_0080_0000;
    detector_beat(beat0, 1'b1);
    detector_beat(beat1, 1'b0);
    $display("fourstate: configuration of a preloaded 1x1 tile accepted at %0.3f ns", $realtime);
    waited = 0;
    while (tile_messages == 0 && waited < 8000) begin
      @(posedge clk);
      waited++;
      if (waited % 2000 == 0)
        $display("fourstate: %0d core cycles into the tile, %0d spectrum write responses", waited, spectrum_writes);
    end
    if (tile_messages == 0) begin
      failures++;
      $display("fourstate: FAIL no tile done message within %0d core cycles", waited);
    end else begin
      $display("fourstate: tile done message after %0d core cycles, %0d spectrum writes", waited, spectrum_writes);
    end
    repeat (20) @(posedge clk);

    report_outputs(OUTPUTS);
  end

endmodule
