// Pipelined 32-point FFT
module fft32 #(
  parameter int W = ssb_pkg::FFT_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  input  logic [4:0]   in_index,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im,
  output logic [4:0]   out_index
);

  /* verilator lint_off UNUSEDPARAM */
  `include "ssb_tables.svh"
  /* verilator lint_on UNUSEDPARAM */

  // Product rows of one rotation output: 16 partial products, two rows of
  // Booth negation bits and the constant row
  localparam int PRODUCT = W + 15;
  localparam int ROWS = 19;

  typedef logic [ROWS-1:0][PRODUCT-1:0] rows_t;

  // Cycles spent in the rotation after each stage's butterfly register
  function automatic int rotate_depth(input int stage);
    if (stage < 3) begin
      return 3;
    end else if (stage == 3) begin
      return 1;
    end
    return 0;
  endfunction

  // Cycles from the input ports to the input register of a stage
  function automatic int input_offset(input int stage);
    int offset;
    offset = 1;
    for (int k = 0; k < stage; k++) begin
      offset = offset + (16 >> k) + 1 + rotate_depth(k);
    end
    return offset;
  endfunction

  localparam int LATENCY = input_offset(5);

  // Booth radix-4 digit of three multiplier bits, as {neg, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    logic neg;
    one = bits[0] ^ bits[1];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    neg = bits[2] & ~(bits[1] & bits[0]);
    return {neg, two, one};
  endfunction

  // Partial product row with its sign bit inverted; the constant row
  // takes back 2^W for every row
  function automatic logic [W:0] booth_row(input logic [W-1:0] value, input logic [2:0] digit);
    logic [W:0] selected;
    logic [W:0] product;
    selected = ({(W + 1){digit[0]}} & {value[W-1], value}) | ({(W + 1){digit[1]}} & {value, 1'b0});
    product = selected ^ {(W + 1){digit[2]}};
    return {~product[W], product[W-1:0]};
  endfunction

  // Rounding term and the sign corrections of all 16 rows
  function automatic logic [PRODUCT-1:0] offset_row();
    logic [PRODUCT-1:0] row;
    row = PRODUCT'(1) << 14;
    for (int i = 0; i < 8; i++) begin
      row = row - (PRODUCT'(2) << (W + 2 * i));
    end
    return row;
  endfunction

  // One level of 3:2 carry-save adders over all rows
  function automatic rows_t compress(input rows_t rows);
    rows_t next;
    next = '0;
    for (int g = 0; g < ROWS / 3; g++) begin
      next[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      next[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2])
                         | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
    end
    for (int r = 0; r < ROWS % 3; r++) begin
      next[2 * (ROWS / 3) + r] = rows[3 * (ROWS / 3) + r];
    end
    return next;
  endfunction

  // Rows of a * x + b * y, where the bypass value replaces the last row of a
  function automatic rows_t product_rows(input logic [W-1:0] a_value, input logic [23:0] a_digits,
                                         input logic [W-1:0] b_value, input logic [23:0] b_digits,
                                         input logic bypass, input logic [W-1:0] bypass_value,
                                         input logic force_carry);
    rows_t rows;
    logic [W:0] row;
    rows = '0;
    for (int i = 0; i < 8; i++) begin
      row = booth_row(a_value, a_digits[3 * i +: 3]);
      if (i == 7 && bypass) begin
        row = {~bypass_value[W-1], bypass_value[W-2:0], 1'b0};
      end
      rows[i] = PRODUCT'(row) << (2 * i);
      rows[8 + i] = PRODUCT'(booth_row(b_value, b_digits[3 * i +: 3])) << (2 * i);
      rows[16][2 * i] = a_digits[3 * i + 2];
      rows[17][2 * i] = b_digits[3 * i + 2];
    end
    if (force_carry) begin
      rows[16][14] = 1'b1;
      rows[17][14] = 1'b1;
    end
    rows[18] = offset_row();
    return rows;
  endfunction

  // Reduce 19 rows to the 4 that are registered
  function automatic logic [3:0][PRODUCT-1:0] reduce_rows(input rows_t rows);
    logic [ROWS-5:0][PRODUCT-1:0] unused_rows;
    logic [3:0][PRODUCT-1:0]      reduced;
    {unused_rows, reduced} = compress(compress(compress(compress(rows))));
    return reduced;
  endfunction

  // Halved sum and difference of a butterfly
  function automatic logic [W-1:0] half_sum(input logic [W-1:0] a, input logic [W-1:0] b);
    logic [W-1:0] half;
    logic         unused_bit;
    {half, unused_bit} = {a[W-1], a} + {b[W-1], b};
    return half;
  endfunction

  function automatic logic [W-1:0] half_difference(input logic [W-1:0] a, input logic [W-1:0] b);
    logic [W-1:0] half;
    logic         unused_bit;
    {half, unused_bit} = {a[W-1], a} - {b[W-1], b};
    return half;
  endfunction

  // Carry out of the bits below the rounding point
  function automatic logic low_carry(input logic [14:0] a, input logic [14:0] b);
    logic        carry;
    logic [14:0] unused_sum;
    {carry, unused_sum} = {1'b0, a} + {1'b0, b};
    return carry;
  endfunction

  // Upper sum of the carry-save pair, with the carry from the bits below
  function automatic logic [W-1:0] upper_sum(input logic [W-1:0] a, input logic [W-1:0] b, input logic carry);
    logic [W-1:0] total;
    logic         unused_bit;
    {total, unused_bit} = {a, 1'b1} + {b, carry};
    return total;
  endfunction

  // Stage inputs; index 5 is the output
  logic [W-1:0] stage_re [6];
  logic [W-1:0] stage_im [6];

  // Register the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_re[0] <= '0;
      stage_im[0] <= '0;
      out_index   <= '0;
    end else begin
      stage_re[0] <= in_re;
      stage_im[0] <= in_im;
      out_index   <= in_index - 5'(LATENCY - 1);
    end
  end

  for (genvar s = 0; s < 5; s++) begin : g_stage
    localparam int SPAN = 16 >> s;

    logic [4-s:0] next_position;
    logic         upper;
    logic [W-1:0] delay_re [SPAN];
    logic [W-1:0] delay_im [SPAN];
    logic [W-1:0] sum_re;
    logic [W-1:0] sum_im;
    logic [W-1:0] diff_re;
    logic [W-1:0] diff_im;
    logic [W-1:0] butterfly_re;
    logic [W-1:0] butterfly_im;

    // Track the frame position of the stage input
    // The stages run in step with the input, so the position of the sample
    // entering a stage in the next cycle is a fixed offset from in_index.
    assign next_position = (5 - s)'(in_index - 5'(input_offset(s) - 1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper <= 1'b0;
      end else begin
        upper <= next_position[4-s];
      end
    end

    // Add and subtract the sample held one span back
    assign sum_re  = half_sum(delay_re[SPAN-1], stage_re[s]);
    assign sum_im  = half_sum(delay_im[SPAN-1], stage_im[s]);
    assign diff_re = half_difference(delay_re[SPAN-1], stage_re[s]);
    assign diff_im = half_difference(delay_im[SPAN-1], stage_im[s]);

    // Shift the delay line and select the butterfly output
    // The lower half of a block waits in the delay line while the difference
    // of the previous block leaves it, so the output follows the array order.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int k = 0; k < SPAN; k++) begin
          delay_re[k] <= '0;
          delay_im[k] <= '0;
        end
        butterfly_re <= '0;
        butterfly_im <= '0;
      end else begin
        for (int k = 1; k < SPAN; k++) begin
          delay_re[k] <= delay_re[k-1];
          delay_im[k] <= delay_im[k-1];
        end
        if (upper) begin
          delay_re[0]  <= diff_re;
          delay_im[0]  <= diff_im;
          butterfly_re <= sum_re;
          butterfly_im <= sum_im;
        end else begin
          delay_re[0]  <= stage_re[s];
          delay_im[0]  <= stage_im[s];
          butterfly_re <= delay_re[SPAN-1];
          butterfly_im <= delay_im[SPAN-1];
        end
      end
    end

    if (s < 3) begin : g_rotate
      logic [3:0]         twiddle;
      logic [15:0]        cosine;
      logic [15:0]        sine;
      logic [16:0]        cosine_bits;
      logic [16:0]        sine_bits;
      logic [23:0]        cosine_digits;
      logic [23:0]        sine_digits;
      logic [23:0]        negated_sine_digits;
      logic               bypass;
      logic               swap;
      rows_t              rows_re;
      rows_t              rows_im;
      logic [3:0][PRODUCT-1:0] partial_re;
      logic [3:0][PRODUCT-1:0] partial_im;
      rows_t              final_re;
      rows_t              final_im;
      logic [W-1:0]       high_sum_re;
      logic [W-1:0]       high_carry_re;
      logic               carry_re;
      logic [W-1:0]       high_sum_im;
      logic [W-1:0]       high_carry_im;
      logic               carry_im;

      // Register the twiddle index of the butterfly result formed in the next
      // cycle, zero for sums
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          twiddle <= '0;
        end else begin
          twiddle <= next_position[4-s] ? 4'd0 : 4'(next_position[3-s:0] << s);
        end
      end

      // Look up the twiddle factor
      assign cosine = TWIDDLE_C[twiddle];
      assign sine   = TWIDDLE_S[twiddle];
      assign cosine_bits = {cosine, 1'b0};
      assign sine_bits   = {sine, 1'b0};

      // Recode both factors, zero digits for the exact rotations
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cosine_digits <= '0;
          sine_digits   <= '0;
          bypass        <= 1'b0;
          swap          <= 1'b0;
        end else begin
          for (int i = 0; i < 8; i++) begin
            cosine_digits[3 * i +: 3] <= (twiddle[2:0] == 3'd0) ? 3'd0 : booth_digit(cosine_bits[2 * i +: 3]);
            sine_digits[3 * i +: 3]   <= (twiddle[2:0] == 3'd0) ? 3'd0 : booth_digit(sine_bits[2 * i +: 3]);
          end
          bypass   <= twiddle[2:0] == 3'd0;
          swap     <= twiddle == 4'd8;
        end
      end

      // Negate the sine by negating its digits
      for (genvar i = 0; i < 8; i++) begin : g_negate
        assign negated_sine_digits[3 * i +: 3] = {~sine_digits[3 * i + 2], sine_digits[3 * i +: 2]};
      end

      // Form the partial products
      // For m = 0 and m = 8 every digit is zero and the last row carries the
      // exact result shifted up by 15 bits, so the rounding leaves it intact.
      // The negated real part of m = 8 is its complement plus the two forced
      // carry bits at bit 14.
      assign rows_re = product_rows(butterfly_re, cosine_digits, butterfly_im, negated_sine_digits,
                                    bypass, swap ? butterfly_im : butterfly_re, 1'b0);
      assign rows_im = product_rows(butterfly_re, sine_digits, butterfly_im, cosine_digits,
                                    bypass, swap ? ~butterfly_re : butterfly_im, swap);

      // Reduce 19 rows to 4
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          partial_re <= '0;
          partial_im <= '0;
        end else begin
          partial_re <= reduce_rows(rows_re);
          partial_im <= reduce_rows(rows_im);
        end
      end

      // Reduce 4 rows to 2 and add the bits below the rounding point
      always_comb begin
        final_re = '0;
        final_im = '0;
        final_re[3:0] = partial_re;
        final_im[3:0] = partial_im;
        final_re = compress(compress(final_re));
        final_im = compress(compress(final_im));
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          high_sum_re   <= '0;
          high_carry_re <= '0;
          carry_re      <= 1'b0;
          high_sum_im   <= '0;
          high_carry_im <= '0;
          carry_im      <= 1'b0;
        end else begin
          high_sum_re   <= final_re[0][PRODUCT-1:15];
          high_carry_re <= final_re[1][PRODUCT-1:15];
          carry_re      <= low_carry(final_re[0][14:0], final_re[1][14:0]);
          high_sum_im   <= final_im[0][PRODUCT-1:15];
          high_carry_im <= final_im[1][PRODUCT-1:15];
          carry_im      <= low_carry(final_im[0][14:0], final_im[1][14:0]);
        end
      end

      // Add the upper part
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_re[s+1] <= '0;
          stage_im[s+1] <= '0;
        end else begin
          stage_re[s+1] <= upper_sum(high_sum_re, high_carry_re, carry_re);
          stage_im[s+1] <= upper_sum(high_sum_im, high_carry_im, carry_im);
        end
      end
    end else if (s == 3) begin : g_quarter
      logic         odd;
      logic         quarter;
      logic [W-1:0] negated_re;

      // Mark the odd differences, which turn by m = 8
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          odd     <= 1'b0;
          quarter <= 1'b0;
        end else begin
          odd     <= next_position[0];
          quarter <= ~upper & odd;
        end
      end

      // Rotate by m = 8 on odd positions: (re, im) becomes (im, -re)
      assign negated_re = -butterfly_re;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_re[s+1] <= '0;
          stage_im[s+1] <= '0;
        end else begin
          stage_re[s+1] <= quarter ? butterfly_im : butterfly_re;
          stage_im[s+1] <= quarter ? negated_re : butterfly_im;
        end
      end
    end else begin : g_last
      assign stage_re[s+1] = butterfly_re;
      assign stage_im[s+1] = butterfly_im;
    end
  end

  assign out_re = stage_re[5];
  assign out_im = stage_im[5];

endmodule
