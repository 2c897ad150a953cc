// Stack row deal to the partitions, as frozen at commit 7edd31a: written by
// git show 7edd31a:rtl/deal.sv with the module renamed, for scripts/prove_deal.sh
module deal_frozen (
  input  logic            clk,
  input  logic            rst_n,

  // rows from the read data channel
  input  logic            row_valid,
  input  logic [511:0]    row_data,
  input  logic [1:0]      row_part,
  input  logic            row_last,
  input  logic [9:0]      row_pixel,
  output logic            row_room,

  // partition stack inputs; the data is shared by all four
  output logic [3:0]      stk_valid,
  output logic [127:0]    stk_data,
  output logic [3:0]      stk_last,
  output logic [3:0][9:0] stk_pixel
);

  logic [383:0] hold_data;
  logic         hold_valid;
  logic [1:0]   hold_part;
  logic         hold_last;
  logic [9:0]   hold_pixel;
  logic [1:0]   beat;
  logic [1:0]   hold_index;
  logic         send;
  logic [1:0]   send_part;
  logic         hold_next;

  // A row's first beat leaves as the row lands, so it takes no place in the
  // holding register and costs no cycle of the read latency. A row is taken
  // only while no held beat is left, which leaves the output register free.
  assign send       = hold_valid || row_valid;
  assign send_part  = hold_valid ? hold_part : row_part;
  assign hold_next  = row_valid || (hold_valid && beat != 2'd3);
  assign hold_index = beat - 2'd1;

  // Holding register for beats 1 to 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_part  <= '0;
      hold_last  <= 1'b0;
      hold_pixel <= '0;
    end else if (row_valid) begin
      hold_part  <= row_part;
      hold_last  <= row_last;
      hold_pixel <= row_pixel;
    end
  end

  // Store the row's data, which hold_valid qualifies, without a reset
  always_ff @(posedge clk) begin
    if (row_valid) begin
      hold_data <= row_data[511:128];
    end
  end

  // Row state and room for the next row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      beat       <= '0;
      row_room   <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      beat       <= row_valid ? 2'd1 : beat + 2'(hold_valid);
      row_room   <= !hold_next;
    end
  end

  // Four beats a row, samples 8j to 8j+7 in beat j; the data register loads
  // every cycle, because stk_valid marks the beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stk_valid <= '0;
      stk_last  <= '0;
      stk_pixel <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        stk_valid[k] <= send && send_part == 2'(k);
        stk_last[k]  <= hold_valid && hold_part == 2'(k) && hold_last && beat == 2'd3;
        if (send && send_part == 2'(k)) begin
          stk_pixel[k] <= hold_valid ? hold_pixel : row_pixel;
        end
      end
    end
  end

  // Drive the shared beat, which stk_valid qualifies, without a reset
  always_ff @(posedge clk) begin
    stk_data <= hold_valid ? hold_data[128*hold_index +: 128] : row_data[127:0];
  end

endmodule
