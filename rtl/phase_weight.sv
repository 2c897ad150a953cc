// Probe phase difference and complex weighting
module phase_weight #(
  parameter int W = ssb_pkg::FFT_WIDTH
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,

  // tile constants q^2 P, q^2 astig_im and q^2 V, modulo 2^32
  input  logic [31:0]  square_xx,
  input  logic [31:0]  square_xy,
  input  logic [31:0]  square_yy,

  // constants of the two stack slots, modulo 2^26: a = q (P ex + astig_im ey)
  // and b = q (astig_im ex + V ey)
  input  logic [1:0][25:0] stack_a,
  input  logic [1:0][25:0] stack_b,

  // frequency samples
  input  logic         in_valid,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  input  logic [4:0]   in_qx,
  input  logic [4:0]   in_qy,
  input  logic         in_slot,
  input  logic         in_first,
  input  logic         in_last,

  // lune of the sample presented four cycles earlier
  input  logic         lune_plus,
  input  logic         lune_minus,

  // weighted samples, eight cycles after their input
  output logic         out_valid,
  output logic         out_write,
  output logic         out_first,
  output logic         out_last,
  output logic [9:0]   out_addr,
  output logic [W+1:0] out_re,
  output logic [W+1:0] out_im,

  // a sample is inside stages 1 to 7
  output logic         active
);

  /* verilator lint_off UNUSEDPARAM */
  `include "ssb_tables.svh"
  /* verilator lint_on UNUSEDPARAM */

  // The phase sums are taken modulo 2^32 and the weighted sums need W + 17
  // bits, so every tree is 33 bits wide.
  localparam int WIDTH = 33;
  localparam int ROWS = 19;
  localparam int DIGITS = (W + 1) / 2;
  localparam int LAST_SHIFT = 2 * DIGITS - 2;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;
  typedef logic [1:0][WIDTH-1:0] pair_t;

  typedef struct packed {
    logic         valid;
    logic         slot;
    logic         first;
    logic         last;
    logic [9:0]   addr;
  } tag_t;

  typedef struct packed {
    logic [9:0] high_s;
    logic [9:0] high_c;
    logic       carry;
  } angle_t;

  // Booth radix-4 digit of three multiplier bits, as {neg, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[0] ^ bits[1];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // Partial product row of one digit, shifted to its weight
  // A negative digit leaves the +1 of its complement to the caller.
  function automatic logic [WIDTH-1:0] booth_row(input logic [WIDTH-1:0] multiplicand,
                                                 input logic [2:0] digit, input int shift);
    logic [WIDTH-1:0] selected;
    selected = ({WIDTH{digit[0]}} & multiplicand) | ({WIDTH{digit[1]}} & (multiplicand << 1));
    if (digit[2]) begin
      selected = ~selected;
    end
    return selected << shift;
  endfunction

  // Weight row of one digit: the magnitude times 0, 1 or 2, complemented for
  // a negative digit, with the sign bit inverted
  function automatic logic [WIDTH-1:0] weight_row(input logic [14:0] magnitude,
                                                  input logic [2:0] digit, input int shift);
    logic [15:0] selected;
    selected = ({16{digit[0]}} & {1'b0, magnitude}) | ({16{digit[1]}} & {magnitude, 1'b0});
    if (digit[2]) begin
      selected = ~selected;
    end
    return WIDTH'({~digit[2], selected}) << shift;
  endfunction

  // Rounding bit and the 2^16 taken back at the weight of every row of both
  // products of a part
  function automatic logic [WIDTH-1:0] weight_constant();
    logic [WIDTH-1:0] total;
    total = WIDTH'(1 << 14);
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(2) << (2 * j + 16));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] WEIGHT_CONSTANT = weight_constant();

  // Carry-save reduction of up to ROWS rows to two
  function automatic pair_t reduce(input rows_t rows);
    rows_t level;
    rows_t next;
    int count;
    int groups;
    level = rows;
    count = ROWS;
    for (int step = 0; step < ROWS; step++) begin
      if (count > 2) begin
        groups = count / 3;
        next = '0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (g < groups) begin
            next[2 * g] = level[3 * g] ^ level[3 * g + 1] ^ level[3 * g + 2];
            next[2 * g + 1] = ((level[3 * g] & level[3 * g + 1]) | (level[3 * g] & level[3 * g + 2])
                               | (level[3 * g + 1] & level[3 * g + 2])) << 1;
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (r < count - 3 * groups) begin
            next[2 * groups + r] = level[3 * groups + r];
          end
        end
        level = next;
        count = 2 * groups + count - 3 * groups;
      end
    end
    return {level[1], level[0]};
  endfunction

  // Top ten bits of a two-row sum, kept as two halves and the carry into them
  function automatic angle_t angle_parts(input pair_t pair);
    return '{high_s: pair[0][31:22], high_c: pair[1][31:22],
             carry: 1'((23'(pair[0][21:0]) + 23'(pair[1][21:0])) >> 22)};
  endfunction

  tag_t               tag_in_q;
  logic [W-1:0]       re_in_q;
  logic [W-1:0]       im_in_q;
  tag_t               tag_q [2:8];
  logic [W-1:0]       re_q [2:5];
  logic [W-1:0]       im_q [2:5];
  logic [8:5]         masked_q;

  logic signed [4:0]  freq_x_q;
  logic signed [4:0]  freq_y_q;
  logic [5:0]         freq_x_bits_q;
  logic [5:0]         freq_y_bits_q;
  logic [8:0]         freq_xx_q;
  logic signed [9:0]  freq_xy_q;
  logic [8:0]         freq_yy_q;

  rows_t              linear_rows;
  rows_t              square_rows;
  logic [WIDTH-1:0]   linear_a;
  logic [WIDTH-1:0]   linear_b;
  logic [2:0][9:0]    square_bits;
  logic [2:0][WIDTH-1:0] square_coef;
  logic [1:0]         linear_top;
  pair_t              linear_pair;
  pair_t              linear_q;
  pair_t              square_q;

  rows_t              plus_rows;
  rows_t              minus_rows;
  angle_t             plus_q;
  angle_t             minus_q;

  angle_t             angle_sel;
  logic [9:0]         angle_q;

  logic               mirror;
  logic [7:0]         octant;
  logic               swap;
  logic [14:0]        cosine;
  logic [14:0]        sine;
  logic [14:0]        cos_mag_q;
  logic [14:0]        sin_mag_q;
  logic               cos_neg_q;
  logic               sin_neg_q;
  logic [2*DIGITS-1:0] re_bits;
  logic [2*DIGITS-1:0] im_bits;
  logic [DIGITS-1:0][2:0] re_digits_q;
  logic [DIGITS-1:0][2:0] im_digits_q;

  rows_t              out_re_rows;
  rows_t              out_im_rows;
  logic [2:0]         re_cos_digit;
  logic [2:0]         im_sin_digit;
  logic [2:0]         re_sin_digit;
  logic [2:0]         im_cos_digit;
  logic [1:0]         re_last;
  logic [1:0]         im_last;
  pair_t              out_re_q;
  pair_t              out_im_q;
  logic [W+1:0]       out_re_sum;
  logic [W+1:0]       out_im_sum;

  // Stage 1: take the signed frequencies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_in_q <= '0;
      re_in_q  <= '0;
      im_in_q  <= '0;
      freq_x_q <= '0;
      freq_y_q <= '0;
    end else begin
      tag_in_q <= '{valid: in_valid, slot: in_slot, first: in_first, last: in_last, addr: {in_qy, in_qx}};
      re_in_q  <= in_re;
      im_in_q  <= in_im;
      freq_x_q <= $signed(in_qx);
      freq_y_q <= $signed(in_qy);
    end
  end

  // Stage 2: square and multiply the frequencies
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      freq_x_bits_q <= '0;
      freq_y_bits_q <= '0;
      freq_xx_q     <= '0;
      freq_xy_q     <= '0;
      freq_yy_q     <= '0;
    end else begin
      freq_x_bits_q <= 6'(freq_x_q);
      freq_y_bits_q <= 6'(freq_y_q);
      freq_xx_q     <= 9'(freq_x_q * freq_x_q);
      freq_xy_q     <= 10'(freq_x_q * freq_y_q);
      freq_yy_q     <= 9'(freq_y_q * freq_y_q);
    end
  end

  // Stage 3: sum the linear part L = 64 (a nx + b ny) and the square part
  // S = q^2 chi(n), each in carry-save form
  assign linear_a       = WIDTH'(stack_a[tag_q[2].slot]);
  assign linear_b       = WIDTH'(stack_b[tag_q[2].slot]);
  assign square_bits[0] = {1'b0, freq_xx_q};
  assign square_bits[1] = freq_xy_q;
  assign square_bits[2] = {1'b0, freq_yy_q};
  assign square_coef[0] = WIDTH'(square_xx);
  assign square_coef[1] = WIDTH'(square_xy) << 1;
  assign square_coef[2] = WIDTH'(square_yy);

  // Each digit's complement bit goes into a free low bit of the next row of
  // its product. The last digits' bits are counted into one extra row.
  always_comb begin
    logic [2:0] digit;
    logic       previous_neg;
    linear_rows = '0;
    square_rows = '0;
    for (int k = 0; k < 2; k++) begin
      previous_neg = 1'b0;
      for (int j = 0; j < 3; j++) begin
        if (k == 0) begin
          digit = booth_digit({freq_x_bits_q[2 * j + 1], freq_x_bits_q[2 * j],
                               (j == 0) ? 1'b0 : freq_x_bits_q[2 * j - 1]});
        end else begin
          digit = booth_digit({freq_y_bits_q[2 * j + 1], freq_y_bits_q[2 * j],
                               (j == 0) ? 1'b0 : freq_y_bits_q[2 * j - 1]});
        end
        linear_rows[3 * k + j] = booth_row((k == 0) ? linear_a : linear_b, digit, 2 * j);
        if (j > 0) begin
          linear_rows[3 * k + j][2 * j - 2] = previous_neg;
        end
        previous_neg = digit[2];
      end
      linear_top[k] = previous_neg;
    end
    linear_rows[6] = WIDTH'({2'(linear_top[0]) + 2'(linear_top[1]), 4'd0});
    for (int k = 0; k < 3; k++) begin
      previous_neg = 1'b0;
      for (int j = 0; j < 5; j++) begin
        digit = booth_digit({square_bits[k][2 * j + 1], square_bits[k][2 * j],
                             (j == 0) ? 1'b0 : square_bits[k][2 * j - 1]});
        square_rows[5 * k + j] = booth_row(square_coef[k], digit, 2 * j);
        if (j > 0) begin
          square_rows[5 * k + j][2 * j - 2] = previous_neg;
        end
        previous_neg = digit[2];
      end
    end
    // Only the signed product nx ny can end on a negative digit
    square_rows[15] = WIDTH'({freq_xy_q[9], 8'd0});
  end

  // Keep bits 25:0 of the linear pair, which are exact modulo 2^26
  assign linear_pair = reduce(linear_rows);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      linear_q <= '0;
      square_q <= '0;
    end else begin
      linear_q[0] <= {1'b0, linear_pair[0][25:0], 6'd0};
      linear_q[1] <= {1'b0, linear_pair[1][25:0], 6'd0};
      square_q    <= reduce(square_rows);
    end
  end

  // Stage 4: form theta = L - S for the plus lune and -L - S for the minus
  // lune ahead of the lune decision
  always_comb begin
    plus_rows      = '0;
    plus_rows[0]   = linear_q[0];
    plus_rows[1]   = linear_q[1];
    plus_rows[2]   = ~square_q[0];
    plus_rows[3]   = ~square_q[1];
    plus_rows[4]   = WIDTH'(2);
    minus_rows     = '0;
    minus_rows[0]  = ~linear_q[0];
    minus_rows[1]  = ~linear_q[1];
    minus_rows[2]  = ~square_q[0];
    minus_rows[3]  = ~square_q[1];
    minus_rows[4]  = WIDTH'(4);
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      plus_q  <= '0;
      minus_q <= '0;
    end else begin
      plus_q  <= angle_parts(reduce(plus_rows));
      minus_q <= angle_parts(reduce(minus_rows));
    end
  end

  // Stage 5: pick the angle index theta[31:22] of the sample's lune
  assign angle_sel = lune_minus ? minus_q : plus_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      angle_q     <= '0;
      masked_q[5] <= 1'b0;
    end else begin
      angle_q     <= angle_sel.high_s + angle_sel.high_c + 10'(angle_sel.carry);
      masked_q[5] <= ~(lune_plus | lune_minus);
    end
  end

  // Stage 6: look up the weight in the first octant of the tables, and
  // recode the sample
  // An angle j in the second half of a quadrant reads entry 256 - j with the
  // parts swapped. Quadrant k then turns (cos, sin) by k quarter turns, which
  // swaps the parts again for odd k and negates them by the quadrant's signs.
  assign mirror  = angle_q[7] & (angle_q[6:0] != 7'd0);
  assign octant  = mirror ? 8'(-angle_q[7:0]) : angle_q[7:0];
  assign swap    = mirror ^ angle_q[8];
  assign cosine  = WEIGHT_C[{2'b00, octant}][14:0];
  assign sine    = WEIGHT_S[{2'b00, octant}][14:0];
  assign re_bits = (2 * DIGITS)'($signed(re_q[5]));
  assign im_bits = (2 * DIGITS)'($signed(im_q[5]));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cos_mag_q   <= '0;
      sin_mag_q   <= '0;
      cos_neg_q   <= 1'b0;
      sin_neg_q   <= 1'b0;
      re_digits_q <= '0;
      im_digits_q <= '0;
    end else begin
      cos_mag_q <= swap ? sine : cosine;
      sin_mag_q <= swap ? cosine : sine;
      cos_neg_q <= angle_q[9] ^ angle_q[8];
      sin_neg_q <= angle_q[9];
      for (int j = 0; j < DIGITS; j++) begin
        re_digits_q[j] <= booth_digit({re_bits[2 * j + 1], re_bits[2 * j], (j == 0) ? 1'b0 : re_bits[2 * j - 1]});
        im_digits_q[j] <= booth_digit({im_bits[2 * j + 1], im_bits[2 * j], (j == 0) ? 1'b0 : im_bits[2 * j - 1]});
      end
    end
  end

  // Stage 7: sum p.re = G.re CW - G.im SW + 2^14 and p.im = G.re SW + G.im CW + 2^14
  // The weight signs flip the digit signs, so the rows use the magnitudes.
  // Each row is 17 bits with its sign bit inverted, and the constant row
  // takes back 2^16 at every row's weight.
  always_comb begin
    out_re_rows = '0;
    out_im_rows = '0;
    re_last     = '0;
    im_last     = '0;
    for (int j = 0; j < DIGITS; j++) begin
      re_cos_digit = {re_digits_q[j][2] ^ cos_neg_q, re_digits_q[j][1:0]};
      im_sin_digit = {im_digits_q[j][2] ^ ~sin_neg_q, im_digits_q[j][1:0]};
      re_sin_digit = {re_digits_q[j][2] ^ sin_neg_q, re_digits_q[j][1:0]};
      im_cos_digit = {im_digits_q[j][2] ^ cos_neg_q, im_digits_q[j][1:0]};
      out_re_rows[j]          = weight_row(cos_mag_q, re_cos_digit, 2 * j);
      out_re_rows[DIGITS + j] = weight_row(sin_mag_q, im_sin_digit, 2 * j);
      out_im_rows[j]          = weight_row(sin_mag_q, re_sin_digit, 2 * j);
      out_im_rows[DIGITS + j] = weight_row(cos_mag_q, im_cos_digit, 2 * j);
      if (j > 0) begin
        out_re_rows[j][2 * j - 2]          = re_last[0];
        out_re_rows[DIGITS + j][2 * j - 2] = re_last[1];
        out_im_rows[j][2 * j - 2]          = im_last[0];
        out_im_rows[DIGITS + j][2 * j - 2] = im_last[1];
      end
      re_last = {im_sin_digit[2], re_cos_digit[2]};
      im_last = {im_cos_digit[2], re_sin_digit[2]};
    end
    out_re_rows[2 * DIGITS] = ((WIDTH'(re_last[0]) + WIDTH'(re_last[1])) << LAST_SHIFT) + WEIGHT_CONSTANT;
    out_im_rows[2 * DIGITS] = ((WIDTH'(im_last[0]) + WIDTH'(im_last[1])) << LAST_SHIFT) + WEIGHT_CONSTANT;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_re_q <= '0;
      out_im_q <= '0;
    end else begin
      out_re_q <= reduce(out_re_rows);
      out_im_q <= reduce(out_im_rows);
    end
  end

  // Stage 8: resolve and round, and clear a masked sample
  assign out_re_sum = (W + 2)'((out_re_q[0] + out_re_q[1]) >> 15);
  assign out_im_sum = (W + 2)'((out_im_q[0] + out_im_q[1]) >> 15);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= masked_q[7] ? '0 : out_re_sum;
      out_im <= masked_q[7] ? '0 : out_im_sum;
    end
  end

  // Carry the sample tags and data along the stages
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      for (int s = 2; s <= 8; s++) begin
        tag_q[s] <= '0;
      end
      for (int s = 2; s <= 5; s++) begin
        re_q[s] <= '0;
        im_q[s] <= '0;
      end
      masked_q[8:6] <= '0;
    end else begin
      tag_q[2] <= tag_in_q;
      re_q[2]  <= re_in_q;
      im_q[2]  <= im_in_q;
      for (int s = 3; s <= 8; s++) begin
        tag_q[s] <= tag_q[s - 1];
      end
      for (int s = 3; s <= 5; s++) begin
        re_q[s] <= re_q[s - 1];
        im_q[s] <= im_q[s - 1];
      end
      masked_q[8:6] <= masked_q[7:5];
    end
  end

  assign out_valid = tag_q[8].valid;
  assign out_write = tag_q[8].valid & (tag_q[8].first | ~masked_q[8]);
  assign out_first = tag_q[8].first;
  assign out_last  = tag_q[8].last;
  assign out_addr  = tag_q[8].addr;

  always_comb begin
    active = tag_in_q.valid;
    for (int s = 2; s <= 7; s++) begin
      active = active | tag_q[s].valid;
    end
  end

endmodule
