// AXI4 memory model for the Kiowa-SSB testbench
module ssb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,

  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // Settings, changed by the bench between phases
  int read_latency = 40;
  int read_latency_spread = 0;
  int write_latency = 12;
  int gap_percent = 0;
  int write_error_countdown = 0;
  int read_error_countdown = 0;
  int spectrum_stall = 0;
  bit hold_w = 0;
  bit hold_b = 0;
  int write_error_burst = 0;
  bit checking = 0;
  int groups = 64;
  int strobes = 64;

  // Results read by the bench
  int errors = 0;
  longint cycle = 0;
  int piece_writes = 0;
  int spectrum_writes = 0;
  int stack_reads = 0;
  int early_writes = 0;
  int longest_rready_stall = 0;
  longint stack_read_time [$];
  realtime stack_read_ns [$];
  logic [39:0] stack_read_addr [$];
  longint row_return_time [$];
  logic [39:0] row_return_addr [$];
  longint piece_write_time [$];
  logic [39:0] piece_write_addr [$];
  realtime piece_response_ns [$];
  logic [39:0] piece_response_addr [$];
  longint stall_ends [$];
  longint write_error_times [$];
  longint read_error_times [$];
  int abandoned_addresses = 0;
  int abandoned_data = 0;
  int abandoned_reads = 0;
  int abandoned_responses = 0;
  bit spectrum_written [longint];
  longint spectrum_acknowledged [longint];
  int unwritten_reads = 0;

  // Sparse contents, one 64-byte beat per key
  logic [511:0] mem [longint];

  // Expected pieces, one queue per 32-byte address
  logic [255:0] piece_expect [longint][$];
  bit piece_tolerant [longint];

  typedef struct {
    logic [3:0]  id;
    logic [39:0] addr;
    int          len;
    int          beat;
    longint      due;
    logic [1:0]  resp;
  } burst_t;

  burst_t write_bursts [$];
  burst_t write_responses [$];
  burst_t read_bursts [$];

  // Previous-cycle copies for the stability checks
  logic        aw_stalled = 0;
  logic [3:0]  aw_id_held = 0;
  logic [39:0] aw_addr_held = 0;
  logic [7:0]  aw_len_held = 0;
  logic        w_stalled = 0;
  logic [511:0] w_data_held = 0;
  logic [63:0] w_strb_held = 0;
  logic        w_last_held = 0;
  logic        ar_stalled = 0;
  logic [3:0]  ar_id_held = 0;
  logic [39:0] ar_addr_held = 0;
  logic [7:0]  ar_len_held = 0;

  initial begin
    awready = 0;
    wready = 0;
    bid = 0;
    bresp = 0;
    bvalid = 0;
    arready = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    rvalid = 0;
  end

  // Count errors by kind and print the first few of each
  int error_kinds [string];

  function automatic void fail(string message);
    string kind;
    int words;
    kind = "";
    words = 0;
    foreach (message[i]) begin
      if (message[i] == " ")
        words++;
      if (words == 3)
        break;
      kind = {kind, message.substr(i, i)};
    end
    errors++;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3)
      $display("BENCH FAIL %0t memory: %s", $realtime, message);
  endfunction

  function automatic void report_errors();
    foreach (error_kinds[kind])
      $display("BENCH FAIL memory: %0d times \"%s ...\"", error_kinds[kind], kind);
  endfunction

  function automatic bit random_gap();
    return gap_percent > 0 && $urandom_range(99) < gap_percent;
  endfunction

  // Bench access
  function automatic void write_beat(logic [39:0] addr, logic [511:0] data);
    mem[longint'(addr >> 6)] = data;
  endfunction

  function automatic logic [511:0] read_beat(logic [39:0] addr);
    if (mem.exists(longint'(addr >> 6)))
      return mem[longint'(addr >> 6)];
    return '0;
  endfunction

  function automatic bit beat_exists(logic [39:0] addr);
    return mem.exists(longint'(addr >> 6));
  endfunction

  function automatic void expect_piece(logic [39:0] addr, logic [255:0] data);
    piece_expect[longint'(addr >> 5)].push_back(data);
  endfunction

  // Drop what is left of an area before it is used again
  function automatic void clear_piece_area(logic [39:0] base, int pixels, bit report);
    int left;
    left = 0;
    for (int p = 0; p < pixels; p++) begin
      for (int g = 0; g < groups; g++) begin
        longint key;
        key = longint'((base + 40'(2048 * p) + 40'(32 * g)) >> 5);
        if (piece_expect.exists(key)) begin
          if (!piece_tolerant.exists(key))
            left += piece_expect[key].size();
          piece_expect.delete(key);
        end
        if (piece_tolerant.exists(key))
          piece_tolerant.delete(key);
      end
    end
    if (report && left > 0)
      fail($sformatf("%0d pieces in the area at %h were never written", left, base));
  endfunction

  function automatic void tolerate_piece_area(logic [39:0] base, int pixels);
    for (int p = 0; p < pixels; p++)
      for (int g = 0; g < groups; g++)
        piece_tolerant[longint'((base + 40'(2048 * p) + 40'(32 * g)) >> 5)] = 1;
  endfunction

  function automatic int pieces_missing();
    int missing;
    missing = 0;
    foreach (piece_expect[key])
      if (!piece_tolerant.exists(key))
        missing += piece_expect[key].size();
    return missing;
  endfunction

  function automatic bit write_outstanding(logic [39:0] addr, int len);
    longint first, last;
    first = longint'(addr >> 6);
    last = first + len;
    foreach (write_bursts[i])
      if (longint'(write_bursts[i].addr >> 6) <= last && longint'(write_bursts[i].addr >> 6) + write_bursts[i].len >= first)
        return 1;
    foreach (write_responses[i])
      if (longint'(write_responses[i].addr >> 6) <= last && longint'(write_responses[i].addr >> 6) + write_responses[i].len >= first)
        return 1;
    return 0;
  endfunction

  // Check one piece write against the frames sent
  function automatic void check_piece(logic [39:0] addr, logic [511:0] data, logic [63:0] strb);
    longint key;
    logic [255:0] half;
    logic [63:0] want_strb;
    key = longint'(addr >> 5);
    want_strb = addr[5] ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF;
    half = addr[5] ? data[511:256] : data[255:0];
    piece_writes++;
    piece_write_time.push_back(cycle);
    piece_write_addr.push_back(addr);
    if (addr[4:0] != 0)
      fail($sformatf("piece address %h not 32-byte aligned", addr));
    if (strb != want_strb)
      fail($sformatf("piece write at %h has strobes %h", addr, strb));
    if (piece_expect.exists(key) && piece_expect[key].size() > 0) begin
      if (piece_expect[key][0] == half) begin
        void'(piece_expect[key].pop_front());
        return;
      end
      if (!piece_tolerant.exists(key))
        fail($sformatf("piece at %h is %h, expected %h", addr, half, piece_expect[key][0]));
      return;
    end
    if (!piece_tolerant.exists(key))
      fail($sformatf("unexpected piece write at %h", addr));
  endfunction

  // Store a data beat under its strobes
  function automatic void store(logic [39:0] addr, logic [511:0] data, logic [63:0] strb);
    logic [511:0] word;
    word = read_beat(addr);
    for (int b = 0; b < strobes; b++)
      if (strb[b])
        word[8 * b +: 8] = data[8 * b +: 8];
    mem[longint'(addr >> 6)] = word;
  endfunction

  logic [511:0] early_data [$];
  logic [63:0]  early_strb [$];
  logic         early_last [$];

  function automatic void take_data(logic [511:0] data, logic [63:0] strb, logic last);
    logic [39:0] addr;
    addr = {write_bursts[0].addr[39:6], 6'd0} + 40'(64 * write_bursts[0].beat);
    if (last != (write_bursts[0].beat == write_bursts[0].len))
      fail($sformatf("WLAST %0d on beat %0d of %0d", last, write_bursts[0].beat, write_bursts[0].len + 1));
    if (write_bursts[0].id == 4'd0) begin
      check_piece(write_bursts[0].addr, data, strb);
    end else begin
      if (strb != '1)
        fail($sformatf("spectrum write at %h with strobes %h", addr, strb));
      spectrum_written[longint'(addr >> 6)] = 1;
    end
    store(addr, data, strb);
    write_bursts[0].beat++;
    if (write_bursts[0].beat > write_bursts[0].len) begin
      burst_t done;
      done = write_bursts.pop_front();
      done.due = cycle + write_latency;
      if (done.id == 4'd1)
        spectrum_writes++;
      write_responses.push_back(done);
    end
  endfunction

  int rready_stall = 0;
  int cycles_out_of_reset = 0;
  int spectrum_addresses = 0;
  int w_stall_left = 0;

  // The port is reset with rst_n, as the interface requires of the
  // subordinate, so every transaction open at the reset is abandoned on both
  // sides. Count them, so that a run can show which ones it abandoned.
  function automatic void abandon_open();
    if (write_bursts.size() + early_data.size() + read_bursts.size() + write_responses.size() == 0)
      return;
    abandoned_addresses += write_bursts.size();
    abandoned_data += early_data.size();
    abandoned_reads += read_bursts.size();
    abandoned_responses += write_responses.size();
    $display("%0t memory: reset abandons %0d write addresses without data, %0d data beats without address, %0d reads, %0d write responses",
             $realtime, write_bursts.size(), early_data.size(), read_bursts.size(), write_responses.size());
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cycles_out_of_reset <= rst_n ? cycles_out_of_reset + 1 : 0;
    if (!rst_n) begin
      abandon_open();
      w_stall_left <= 0;
      write_bursts.delete();
      early_data.delete();
      early_strb.delete();
      early_last.delete();
      write_responses.delete();
      read_bursts.delete();
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      aw_stalled <= 0;
      w_stalled <= 0;
      rready_stall <= 0;
      ar_stalled <= 0;
    end else begin

      // Check that requests hold until accepted
      if (checking && aw_stalled && (!awvalid || awid != aw_id_held || awaddr != aw_addr_held || awlen != aw_len_held))
        fail("AW changed or dropped before its handshake");
      if (checking && w_stalled && (!wvalid || wdata != w_data_held || wstrb != w_strb_held || wlast != w_last_held))
        fail("W changed or dropped before its handshake");
      if (checking && ar_stalled && (!arvalid || arid != ar_id_held || araddr != ar_addr_held || arlen != ar_len_held))
        fail("AR changed or dropped before its handshake");
      aw_stalled <= awvalid && !awready;
      aw_id_held <= awid;
      aw_addr_held <= awaddr;
      aw_len_held <= awlen;
      w_stalled <= wvalid && !wready;
      w_data_held <= wdata;
      w_strb_held <= wstrb;
      w_last_held <= wlast;
      ar_stalled <= arvalid && !arready;
      ar_id_held <= arid;
      ar_addr_held <= araddr;
      ar_len_held <= arlen;

      // Take a write address
      if (awvalid && awready) begin
        burst_t burst;
        burst.id = awid;
        burst.addr = awaddr;
        burst.len = int'(awlen);
        burst.beat = 0;
        burst.due = 0;
        burst.resp = 2'b00;
        if (awid == 4'd0) begin
          if (awlen != 0)
            fail($sformatf("piece write with length %0d", awlen));
        end else if (awid == 4'd1) begin
          if (awlen != 0)
            fail($sformatf("spectrum write with length %0d", awlen));
          if (awaddr[5:0] != 0)
            fail($sformatf("spectrum write at unaligned %h", awaddr));
        end else begin
          fail($sformatf("write with ID %0d", awid));
        end
        // Stall the write data once in the middle of each spectrum
        if (awid == 4'd1) begin
          if (spectrum_stall > 0 && spectrum_addresses % 128 == 60) begin
            w_stall_left <= spectrum_stall;
            stall_ends.push_back(cycle + spectrum_stall);
          end
          spectrum_addresses++;
        end
        if (write_error_countdown > 0) begin
          write_error_countdown--;
          if (write_error_countdown == 0)
            burst.resp = 2'b10;
        end
        write_bursts.push_back(burst);
      end

      // Take a write data beat; one that comes before its address waits for it
      if (wvalid && wready) begin
        if (write_bursts.size() == 0 || early_data.size() > 0) begin
          early_writes++;
          early_data.push_back(wdata);
          early_strb.push_back(wstrb);
          early_last.push_back(wlast);
        end else begin
          take_data(wdata, wstrb, wlast);
        end
      end
      while (early_data.size() > 0 && write_bursts.size() > 0)
        take_data(early_data.pop_front(), early_strb.pop_front(), early_last.pop_front());

      // Return write responses in order
      if (bvalid && bready) begin
        burst_t done;
        done = write_responses.pop_front();
        if (bresp != 2'b00)
          write_error_times.push_back(cycle);
        if (done.id == 4'd0) begin
          piece_response_ns.push_back($realtime);
          piece_response_addr.push_back(done.addr);
        end
        if (done.id == 4'd1)
          spectrum_acknowledged[longint'(done.addr >> 6)] = cycle;
      end
      if (bvalid && !bready && checking)
        fail("BREADY low on a write response");
      if (!bready && checking && cycles_out_of_reset > 8)
        fail("BREADY low outside reset");
      if (!(bvalid && !bready)) begin
        if (write_responses.size() > 0 && write_responses[0].due <= cycle && !hold_b && !random_gap()) begin
          bvalid <= 1;
          bid <= write_responses[0].id;
          bresp <= write_responses[0].resp;

          // Turn the next responses into errors
          if (write_error_burst > 0) begin
            bresp <= 2'b10;
            write_error_burst--;
          end
        end else begin
          bvalid <= 0;
        end
      end

      // Take a read address
      if (arvalid && arready) begin
        burst_t burst;
        burst.id = arid;
        burst.addr = araddr;
        burst.len = int'(arlen);
        burst.beat = 0;
        burst.due = cycle + read_latency;
        if (read_latency_spread > 0)
          burst.due += $urandom_range(read_latency_spread);
        burst.resp = 2'b00;
        if (arid != 4'd0)
          fail($sformatf("read with ID %0d", arid));
        if (arlen != 0)
          fail($sformatf("stack read with length %0d", arlen));
        if (araddr[5:0] != 0)
          fail($sformatf("stack read at unaligned %h", araddr));
        if (write_outstanding(araddr, int'(arlen)))
          fail($sformatf("read at %h while a write to it is outstanding", araddr));
        if (read_error_countdown > 0) begin
          read_error_countdown--;
          if (read_error_countdown == 0)
            burst.resp = 2'b10;
        end
        stack_reads++;
        stack_read_time.push_back(cycle);
        stack_read_ns.push_back($realtime);
        stack_read_addr.push_back(araddr);
        read_bursts.push_back(burst);
      end

      // Return read data in order; RREADY may stall a beat for up to three cycles
      if (rvalid && rready && rresp != 2'b00)
        read_error_times.push_back(cycle);
      if (rvalid && !rready) begin
        rready_stall <= rready_stall + 1;
        if (rready_stall + 1 > longest_rready_stall)
          longest_rready_stall = rready_stall + 1;
        if (checking && rready_stall == 3)
          fail("RREADY low on read data for more than three cycles");
      end else begin
        rready_stall <= 0;
      end
      if (!(rvalid && !rready)) begin
        if (read_bursts.size() > 0 && read_bursts[0].due <= cycle && !random_gap()) begin
          logic [39:0] addr;
          addr = {read_bursts[0].addr[39:6], 6'd0} + 40'(64 * read_bursts[0].beat);
          if (!beat_exists(addr))
            unwritten_reads++;
          row_return_time.push_back(cycle);
          row_return_addr.push_back(addr);
          rvalid <= 1;
          rid <= read_bursts[0].id;
          rdata <= read_beat(addr);
          rresp <= read_bursts[0].resp;
          rlast <= read_bursts[0].beat == read_bursts[0].len;
          read_bursts[0].beat++;
          if (read_bursts[0].beat > read_bursts[0].len)
            void'(read_bursts.pop_front());
        end else begin
          rvalid <= 0;
          rlast <= 0;
        end
      end

      // Draw the ready gaps
      awready <= !random_gap();
      wready <= !random_gap() && !hold_w && w_stall_left <= 1;
      arready <= !random_gap();
      if (w_stall_left > 0)
        w_stall_left <= w_stall_left - 1;
    end
  end

endmodule
