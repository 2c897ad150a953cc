// The frozen and the current deal as the read channel drives them: a row
// lands only while the deal has room (axi_rd: row_valid is mem_rvalid and
// row_room). MODULE is the current deal, or a broken copy for the proof's
// self-test.
`ifndef MODULE
`define MODULE deal
`endif
`define WRAP(NAME, INNER) \
module NAME ( \
  input  logic clk, rst_n, rvalid, \
  input  logic [511:0] row_data, input logic [1:0] row_part, \
  input  logic row_last, input logic [9:0] row_pixel, \
  output logic row_room, output logic [3:0] stk_valid, output logic [127:0] stk_data, \
  output logic [3:0] stk_last, output logic [3:0][9:0] stk_pixel \
); \
  INNER u (.row_valid(rvalid && row_room), .*); \
endmodule

`WRAP(wrap_frozen, deal_frozen)
`WRAP(wrap_current, `MODULE)
