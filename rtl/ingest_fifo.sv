// Ingest clock-crossing FIFO
module ingest_fifo (
  // write side, ingest_clk
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_push,
  input  logic [193:0] wr_entry,
  output logic [3:0]   wr_level,
  input  logic         test_mode,
  // read side, clk
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic         rd_valid,
  output logic [193:0] rd_entry,
  input  logic         rd_pop
);
  localparam int DEPTH = 12;

  // Both pointers count from 4 to 27 and wrap to 4. The Gray codes of 27 and 4
  // differ in one bit, so every step still changes one bit of the crossing
  // code. The code is taken relative to that of 4, so that it is zero in reset
  // like the synchronizers.
  localparam logic [4:0] POINTER_FIRST = 5'd4;
  localparam logic [4:0] POINTER_LAST = 5'd27;
  localparam logic [4:0] CODE_OFFSET = 5'b00110;

  function automatic logic [4:0] advance(input logic [4:0] pointer);
    return (pointer == POINTER_LAST) ? POINTER_FIRST : pointer + 5'd1;
  endfunction

  function automatic logic [4:0] encode(input logic [4:0] pointer);
    return pointer ^ (pointer >> 1) ^ CODE_OFFSET;
  endfunction

  function automatic logic [4:0] decode(input logic [4:0] code);
    logic [4:0] gray;
    logic [4:0] pointer;
    gray = code ^ CODE_OFFSET;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      pointer[bit_index] = ^(gray >> bit_index);
    end
    return pointer;
  endfunction

  function automatic logic [3:0] slot_of(input logic [4:0] pointer);
    return pointer[4] ? pointer[3:0] : pointer[3:0] - 4'd4;
  endfunction

  logic [193:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [4:0]   write_pointer;
  logic [4:0]   write_pointer_next;
  logic [4:0]   write_code;
  logic [3:0]   write_slot;
  logic [4:0]   read_code_sync;
  logic [4:0]   read_pointer_sync;
  logic [5:0]   level_raw;
  logic [4:0]   read_pointer;
  logic [4:0]   read_pointer_next;
  logic [4:0]   read_code;
  logic [4:0]   write_code_sync;

  // Write side
  assign write_pointer_next = wr_push ? advance(write_pointer) : write_pointer;
  assign write_slot = slot_of(write_pointer);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_pointer <= POINTER_FIRST;
      write_code <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_code <= encode(write_pointer_next);
    end
  end

  // Store entries behind one clock gate each
  // The entries have no reset. The read side never sees a slot before the
  // write pointer has passed it, and both pointers reset together.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic [193:0] entry_q;

    clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (wr_push & (write_slot == 4'(slot))),
      .test_mode (test_mode),
      .gclk      (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      entry_q <= wr_entry;
    end

    assign entries[slot] = entry_q;
  end

  sync_2ff #(.WIDTH(5)) u_read_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_code),
    .q     (read_code_sync)
  );

  // Count the entries in use, modulo the 24 pointer values
  assign read_pointer_sync = decode(read_code_sync);
  assign level_raw = {1'b0, write_pointer} - {1'b0, read_pointer_sync};
  assign wr_level = 4'(level_raw[5] ? level_raw + 6'd24 : level_raw);

  // Read side
  sync_2ff #(.WIDTH(5)) u_write_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_code),
    .q     (write_code_sync)
  );

  // Present the head entry straight from its slot
  assign rd_valid = (read_code != write_code_sync);
  assign rd_entry = entries[slot_of(read_pointer)];
  assign read_pointer_next = (rd_valid & rd_pop) ? advance(read_pointer) : read_pointer;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_pointer <= POINTER_FIRST;
      read_code <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_code <= encode(read_pointer_next);
    end
  end

endmodule
