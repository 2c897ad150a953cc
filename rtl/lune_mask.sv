// Lune membership
module lune_mask (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,

  // tile constants
  input  logic [5:0]  center_x,
  input  logic [5:0]  center_y,
  input  logic [9:0]  q_step,
  input  logic [19:0] q_step_sq,
  input  logic [31:0] radius_sq,

  // sample position, {py, px} and frequency
  input  logic [9:0]  pixel,
  input  logic [4:0]  qx,
  input  logic [4:0]  qy,

  // membership of the sample presented four cycles earlier
  output logic        plus,
  output logic        minus
);

  // Every distance is kept exactly as a 34-bit two's complement value, which
  // holds any difference of a squared distance (below 2^30) and the radius.
  localparam int WIDTH = 34;
  localparam int ROWS = 9;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;
  typedef logic [1:0][WIDTH-1:0] pair_t;

  // Booth radix-4 digit of three multiplier bits, as {neg, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[0] ^ bits[1];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // Rows of q^2 |n|^2: q^2 times a digit of |n|^2, complemented for a
  // negative digit, 22 bits with the sign bit inverted
  function automatic logic [WIDTH-1:0] square_row(input logic [19:0] multiplicand,
                                                  input logic [2:0] digit, input int shift);
    logic [20:0] selected;
    selected = ({21{digit[0]}} & {1'b0, multiplicand}) | ({21{digit[1]}} & {multiplicand, 1'b0});
    if (digit[2]) begin
      selected = ~selected;
    end
    return WIDTH'({~digit[2], selected}) << shift;
  endfunction

  // Rows of q cross: the signed cross term times a digit of q, 13 bits with
  // the sign bit inverted
  function automatic logic [WIDTH-1:0] cross_row(input logic signed [11:0] multiplicand,
                                                 input logic [2:0] digit, input int shift);
    logic [12:0] selected;
    selected = ({13{digit[0]}} & 13'(multiplicand)) | ({13{digit[1]}} & {multiplicand, 1'b0});
    if (digit[2]) begin
      selected = ~selected;
    end
    return WIDTH'({~selected[12], selected[11:0]}) << shift;
  endfunction

  // Constant that takes back the inverted sign bits of six rows
  function automatic logic [WIDTH-1:0] sign_constant(input int row_width);
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < 6; j++) begin
      total = total - (WIDTH'(1) << (2 * j + row_width - 1));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SQUARE_CONSTANT = sign_constant(22) + WIDTH'(1);
  localparam logic [WIDTH-1:0] CROSS_CONSTANT = sign_constant(13);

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

  logic signed [6:0]  offset_x_q;
  logic signed [6:0]  offset_y_q;
  logic signed [4:0]  freq_x_q;
  logic signed [4:0]  freq_y_q;

  logic signed [11:0] cross_q;
  logic [9:0]         freq_norm_q;
  logic [12:0]        offset_norm_q;

  rows_t              base_rows;
  rows_t              step_rows;
  logic [11:0]        freq_norm_bits;
  logic [11:0]        step_bits;
  logic [5:0][2:0]    norm_digits;
  logic [5:0][2:0]    step_digits;
  pair_t              base_pair;
  pair_t              step_pair;
  pair_t              base_q;
  pair_t              step_q;
  logic               inside_q;

  rows_t              far_rows;
  rows_t              near_rows;
  pair_t              far_pair;
  pair_t              near_pair;
  logic [WIDTH-1:0]   far_sum;
  logic [WIDTH-1:0]   near_sum;

  // Stage 1: take the offsets from the centre in half pixels and the signed
  // frequencies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_x_q <= '0;
      offset_y_q <= '0;
      freq_x_q   <= '0;
      freq_y_q   <= '0;
    end else begin
      offset_x_q <= $signed({1'b0, pixel[4:0], 1'b0}) - $signed({1'b0, center_x});
      offset_y_q <= $signed({1'b0, pixel[9:5], 1'b0}) - $signed({1'b0, center_y});
      freq_x_q   <= $signed(qx);
      freq_y_q   <= $signed(qy);
    end
  end

  // Stage 2: form the small products
  // cross = ex nx + ey ny, so k.Q = 32 q cross; the norms are |n|^2 and |e|^2
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cross_q       <= '0;
      freq_norm_q   <= '0;
      offset_norm_q <= '0;
    end else begin
      cross_q       <= 12'(offset_x_q * freq_x_q) + 12'(offset_y_q * freq_y_q);
      freq_norm_q   <= 10'(freq_x_q * freq_x_q) + 10'(freq_y_q * freq_y_q);
      offset_norm_q <= 13'(offset_x_q * offset_x_q) + 13'(offset_y_q * offset_y_q);
    end
  end

  // Stage 3: sum base = A0 + q^2 |n|^2 - R and step = q cross in carry-save form
  assign freq_norm_bits = {2'b00, freq_norm_q};
  assign step_bits      = {2'b00, q_step};

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      norm_digits[j] = booth_digit({freq_norm_bits[2 * j + 1], freq_norm_bits[2 * j],
                                    (j == 0) ? 1'b0 : freq_norm_bits[2 * j - 1]});
      step_digits[j] = booth_digit({step_bits[2 * j + 1], step_bits[2 * j],
                                    (j == 0) ? 1'b0 : step_bits[2 * j - 1]});
    end
  end

  // Both multipliers are unsigned, so the top digit is never negative and
  // every complement bit fits into a free low bit of the next row. The +1
  // of -R = ~R + 1 goes into the constant row.
  always_comb begin
    base_rows = '0;
    step_rows = '0;
    for (int j = 0; j < 6; j++) begin
      base_rows[j] = square_row(q_step_sq, norm_digits[j], 2 * j);
      step_rows[j] = cross_row(cross_q, step_digits[j], 2 * j);
      if (j > 0) begin
        base_rows[j][2 * j - 2] = norm_digits[j - 1][2];
        step_rows[j][2 * j - 2] = step_digits[j - 1][2];
      end
    end
    base_rows[6] = {11'd0, offset_norm_q, 10'd0};
    base_rows[7] = ~{2'b00, radius_sq};
    base_rows[8] = SQUARE_CONSTANT;
    step_rows[6] = CROSS_CONSTANT;
  end

  assign base_pair = reduce(base_rows);
  assign step_pair = reduce(step_rows);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      base_q   <= '0;
      step_q   <= '0;
      inside_q <= 1'b0;
    end else begin
      base_q   <= base_pair;
      step_q   <= step_pair;
      inside_q <= {9'd0, offset_norm_q, 10'd0} < radius_sq;
    end
  end

  // Stage 4: take the signs of Ap - R = base + 64 step and Am - R = base - 64 step
  always_comb begin
    far_rows     = '0;
    far_rows[0]  = base_q[0];
    far_rows[1]  = base_q[1];
    far_rows[2]  = step_q[0] << 6;
    far_rows[3]  = step_q[1] << 6;
    near_rows    = '0;
    near_rows[0] = base_q[0];
    near_rows[1] = base_q[1];
    near_rows[2] = ~step_q[0] << 6;
    near_rows[3] = ~step_q[1] << 6;
    near_rows[4] = WIDTH'(128);
  end

  assign far_pair  = reduce(far_rows);
  assign near_pair = reduce(near_rows);
  assign far_sum   = far_pair[0] + far_pair[1];
  assign near_sum  = near_pair[0] + near_pair[1];

  // The plus lune needs Am < R <= Ap, the minus lune Ap < R <= Am
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      plus  <= 1'b0;
      minus <= 1'b0;
    end else begin
      plus  <= inside_q & near_sum[WIDTH-1] & ~far_sum[WIDTH-1];
      minus <= inside_q & far_sum[WIDTH-1] & ~near_sum[WIDTH-1];
    end
  end

endmodule
