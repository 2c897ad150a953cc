// Small partition for the flat timing self-test

module ssb_part (clk, stk_valid, red_data);
  input clk;
  input stk_valid;
  output red_data;
  wire clk_leaf;
  wire first_q;
  wire first_d;
  wire second_d;
  wire [63:0] read_word;
  wire [4:0] delayed;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R hold_buffer0 (.A(stk_valid), .Y(delayed[0]));
  BUFx2_ASAP7_75t_R hold_buffer1 (.A(delayed[0]), .Y(delayed[1]));
  BUFx2_ASAP7_75t_R hold_buffer2 (.A(delayed[1]), .Y(delayed[2]));
  BUFx2_ASAP7_75t_R hold_buffer3 (.A(delayed[2]), .Y(delayed[3]));
  BUFx2_ASAP7_75t_R hold_buffer4 (.A(delayed[3]), .Y(delayed[4]));
  DFFHQNx1_ASAP7_75t_R first_reg (.CLK(clk_leaf), .D(delayed[4]), .QN(first_q));
  INVx1_ASAP7_75t_R first_inv (.A(first_q), .Y(first_d));
  DFFHQNx1_ASAP7_75t_R second_reg (.CLK(clk_leaf), .D(first_d), .QN(red_data));
  fakeram_256x64 bank (.clk(clk_leaf), .ce_in(first_d), .we_in(1'b0), .addr_in(8'd0), .wd_in(64'd0), .rd_out(read_word));
endmodule
