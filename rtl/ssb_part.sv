// Kiowa-SSB partition
module ssb_part (
  input  logic         clk,
  input  logic         rst_n,

  // stacks
  input  logic [127:0] stk_data,
  input  logic         stk_valid,
  output logic         stk_ready,
  input  logic         stk_last,
  input  logic [9:0]   stk_pixel,

  // tile configuration
  input  logic [5:0]   cfg_center_x,
  input  logic [5:0]   cfg_center_y,
  input  logic [9:0]   cfg_q_step,
  input  logic [31:0]  cfg_radius_sq,
  input  logic [23:0]  cfg_defocus,
  input  logic [23:0]  cfg_astig_re,
  input  logic [23:0]  cfg_astig_im,

  // tile control
  input  logic         tile_start,
  input  logic [8:0]   tile_stacks,
  output logic         tile_done,

  // reduction
  input  logic         red_rd,
  input  logic [9:0]   red_addr,
  output logic [63:0]  red_data,

  // memory test
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clr,
  output logic [5:0]   bist_fail,

  // scan
  // The chains are stitched in the layout, so scan_en and scan_in have no
  // load here. test_mode goes to the clock gates without a flop, because a
  // scan flop would lose it while the chains shift.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int W = ssb_pkg::FFT_WIDTH;

  // Products of the constant engine, one multiplier bit a cycle: seven for
  // the tile, then four for each stack slot
  localparam logic [3:0] STEP_TILE_LAST = 4'd6;
  localparam logic [3:0] STEP_STACK = 4'd7;
  localparam logic [3:0] STEP_STACK_LAST = 4'd10;
  localparam logic [3:0] BIT_SIGN = 4'd10;

  logic         reset_n;

  logic [127:0] stk_data_q;
  logic         stk_valid_q;
  logic         stk_last_q;
  logic [9:0]   stk_pixel_q;
  logic [5:0]   cfg_center_x_q;
  logic [5:0]   cfg_center_y_q;
  logic [9:0]   cfg_q_step_q;
  logic [31:0]  cfg_radius_sq_q;
  logic [23:0]  cfg_defocus_q;
  logic [23:0]  cfg_astig_re_q;
  logic [23:0]  cfg_astig_im_q;
  logic         tile_start_q;
  logic [8:0]   tile_stacks_q;
  logic         red_rd_q;
  logic [9:0]   red_addr_q;
  logic         bist_en_q;
  logic         bist_we_q;
  logic         bist_re_q;
  logic [7:0]   bist_addr_q;
  logic         bist_data_q;
  logic         bist_clr_q;

  logic         tile_active;
  logic         tile_accept;
  logic         red_honoured;

  logic [5:0]   center_x;
  logic [5:0]   center_y;
  logic [9:0]   q_step;
  logic [31:0]  radius_sq;
  logic [31:0]  coef_p;
  logic [31:0]  coef_a;
  logic [31:0]  coef_v;
  logic [19:0]  q_step_sq;
  logic [31:0]  step_p;
  logic [31:0]  step_a;
  logic [31:0]  step_v;
  logic [31:0]  square_xx;
  logic [31:0]  square_xy;
  logic [31:0]  square_yy;

  logic         stack_entry;
  logic         expect_first;
  logic         fill_slot;
  logic [1:0][9:0]  slot_pixel;
  logic [1:0]   slot_pending;
  logic [1:0]   slot_ready;
  logic [1:0][25:0] stack_a;
  logic [1:0][25:0] stack_b;
  logic         spec_slot;

  logic         engine_run;
  logic [3:0]   engine_step;
  logic [3:0]   engine_bit;
  logic         engine_slot;
  logic [31:0]  operand;
  logic [31:0]  partial;
  logic [10:0]  multiplier;
  logic [31:0]  source;
  logic [10:0]  source_multiplier;
  logic signed [6:0] job_offset_x;
  logic signed [6:0] job_offset_y;
  logic         first_bit;
  logic         accumulate;
  logic         multiplier_bit;
  logic         subtract;
  logic [31:0]  term;
  logic [31:0]  addend;
  logic [31:0]  product_sum;
  logic         step_done;
  logic [1:0]   jobs_left;
  logic         job_slot;

  logic         engine_stk_ready;
  // The tile state covers the engine's busy time
  /* verilator lint_off UNUSEDSIGNAL */
  logic         engine_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   engine_fail;
  logic         spec_valid;
  logic [W-1:0] spec_re;
  logic [W-1:0] spec_im;
  logic [4:0]   spec_qx;
  logic [4:0]   spec_qy;
  logic [9:0]   spec_pixel;
  logic         spec_first;
  logic         spec_tile_last;

  logic         weight_enable;
  logic         weight_clk;
  logic         weight_active;
  logic         lune_plus;
  logic         lune_minus;
  logic         acc_valid;
  logic         acc_write;
  logic         acc_first;
  logic         acc_last;
  logic [9:0]   acc_addr;
  logic [W+1:0] acc_re;
  logic [W+1:0] acc_im;
  logic [3:0]   acc_fail;

  // Register the reset at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  // Register every input at the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stk_data_q      <= '0;
      stk_valid_q     <= 1'b0;
      stk_last_q      <= 1'b0;
      stk_pixel_q     <= '0;
      cfg_center_x_q  <= '0;
      cfg_center_y_q  <= '0;
      cfg_q_step_q    <= '0;
      cfg_radius_sq_q <= '0;
      cfg_defocus_q   <= '0;
      cfg_astig_re_q  <= '0;
      cfg_astig_im_q  <= '0;
      tile_start_q    <= 1'b0;
      tile_stacks_q   <= '0;
      red_rd_q        <= 1'b0;
      red_addr_q      <= '0;
      bist_en_q       <= 1'b0;
      bist_we_q       <= 1'b0;
      bist_re_q       <= 1'b0;
      bist_addr_q     <= '0;
      bist_data_q     <= 1'b0;
      bist_clr_q      <= 1'b0;
      stk_ready       <= 1'b0;
      bist_fail       <= '0;
    end else begin
      stk_data_q      <= stk_data;
      stk_valid_q     <= stk_valid;
      stk_last_q      <= stk_last;
      stk_pixel_q     <= stk_pixel;
      cfg_center_x_q  <= cfg_center_x;
      cfg_center_y_q  <= cfg_center_y;
      cfg_q_step_q    <= cfg_q_step;
      cfg_radius_sq_q <= cfg_radius_sq;
      cfg_defocus_q   <= cfg_defocus;
      cfg_astig_re_q  <= cfg_astig_re;
      cfg_astig_im_q  <= cfg_astig_im;
      tile_start_q    <= tile_start;
      tile_stacks_q   <= tile_stacks;
      red_rd_q        <= red_rd;
      red_addr_q      <= red_addr;
      bist_en_q       <= bist_en;
      bist_we_q       <= bist_we;
      bist_re_q       <= bist_re;
      bist_addr_q     <= bist_addr;
      bist_data_q     <= bist_data;
      bist_clr_q      <= bist_clr;
      stk_ready       <= engine_stk_ready;
      bist_fail       <= {acc_fail, engine_fail};
    end
  end

  assign scan_out = '0;

  // Keep the tile state: busy from an accepted start to tile_done
  assign tile_accept  = tile_start_q & ~tile_active;
  assign red_honoured = red_rd_q & ~tile_active & ~bist_en_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_active <= 1'b0;
    end else if (tile_accept) begin
      tile_active <= 1'b1;
    end else if (tile_done) begin
      tile_active <= 1'b0;
    end
  end

  // Sample the configuration at the tile start
  // chi(v) = P vx^2 + 2 astig_im vx vy + V vy^2 with P = defocus + astig_re
  // and V = defocus - astig_re
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      center_x  <= '0;
      center_y  <= '0;
      q_step    <= '0;
      radius_sq <= '0;
      coef_p    <= '0;
      coef_a    <= '0;
      coef_v    <= '0;
    end else if (tile_accept) begin
      center_x  <= cfg_center_x_q;
      center_y  <= cfg_center_y_q;
      q_step    <= cfg_q_step_q;
      radius_sq <= cfg_radius_sq_q;
      coef_p    <= 32'($signed(cfg_defocus_q)) + 32'($signed(cfg_astig_re_q));
      coef_a    <= 32'($signed(cfg_astig_im_q));
      coef_v    <= 32'($signed(cfg_defocus_q)) - 32'($signed(cfg_astig_re_q));
    end
  end

  // Fill the stack slots: each stack's constants are formed while its row
  // pass runs. A stack enters only after its tile start, and the stack engine
  // holds at most two stacks between a first beat and a last column sample.
  assign stack_entry = stk_valid_q & expect_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_first <= 1'b1;
      fill_slot    <= 1'b0;
      slot_pixel   <= '0;
      slot_pending <= '0;
      slot_ready   <= '0;
    end else begin
      if (stk_valid_q) begin
        expect_first <= stk_last_q;
      end
      if (tile_accept) begin
        slot_pending <= '0;
        slot_ready   <= '0;
      end
      if (stack_entry) begin
        slot_pixel[fill_slot]   <= stk_pixel_q;
        slot_pending[fill_slot] <= 1'b1;
        slot_ready[fill_slot]   <= 1'b0;
        fill_slot               <= ~fill_slot;
      end
      if (step_done & (engine_step == STEP_STACK_LAST)) begin
        slot_pending[engine_slot] <= 1'b0;
        slot_ready[engine_slot]   <= 1'b1;
      end
    end
  end

  // Samples use slot 1 when it holds their stack, or when slot 0 holds none
  assign spec_slot = (slot_ready[1] & (slot_pixel[1] == spec_pixel)) | ~slot_ready[0];

  // Run the constant engine: q^2, qP, q astig_im, qV, then q times each of
  // the last three; per stack a = ex (qP) + ey (q astig_im) and
  // b = ex (q astig_im) + ey (qV), with signed offsets from the centre.
  // The first stack's samples leave the row pass more than 1,000 cycles after
  // its first beat, and the tile's products take 77 cycles and a stack's 44.
  assign job_offset_x = $signed({1'b0, slot_pixel[engine_slot][4:0], 1'b0}) - $signed({1'b0, center_x});
  assign job_offset_y = $signed({1'b0, slot_pixel[engine_slot][9:5], 1'b0}) - $signed({1'b0, center_y});

  always_comb begin
    source_multiplier = {1'b0, q_step};
    accumulate        = 1'b0;
    case (engine_step)
      4'd0:    source = 32'(q_step);
      4'd1:    source = coef_p;
      4'd2:    source = coef_a;
      4'd3:    source = coef_v;
      4'd4:    source = step_p;
      4'd5:    source = step_a;
      4'd6:    source = step_v;
      4'd7: begin
        source            = step_p;
        source_multiplier = 11'(job_offset_x);
      end
      4'd8: begin
        source            = step_a;
        source_multiplier = 11'(job_offset_y);
        accumulate        = 1'b1;
      end
      4'd9: begin
        source            = step_a;
        source_multiplier = 11'(job_offset_x);
      end
      default: begin
        source            = step_v;
        source_multiplier = 11'(job_offset_y);
        accumulate        = 1'b1;
      end
    endcase
  end

  // The multiplier's top bit weighs -2^10, so its partial product is subtracted
  assign first_bit      = engine_bit == 4'd0;
  assign multiplier_bit = first_bit ? source_multiplier[0] : multiplier[0];
  assign subtract       = multiplier_bit & (engine_bit == BIT_SIGN);
  assign term           = first_bit ? source : operand;
  assign addend         = multiplier_bit ? (subtract ? ~term : term) : '0;
  assign product_sum    = ((first_bit & ~accumulate) ? '0 : partial) + addend + 32'(subtract);
  assign step_done      = engine_run & (engine_bit == BIT_SIGN);

  // Pick the next stack job; the slot that just finished no longer waits
  assign jobs_left = slot_pending & ~((step_done & (engine_step == STEP_STACK_LAST)) ? (2'b01 << engine_slot) : 2'b00);
  assign job_slot  = ~jobs_left[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_run  <= 1'b0;
      engine_step <= '0;
      engine_bit  <= '0;
      engine_slot <= 1'b0;
      operand     <= '0;
      partial     <= '0;
      multiplier  <= '0;
    end else if (tile_accept) begin
      engine_run  <= 1'b1;
      engine_step <= '0;
      engine_bit  <= '0;
    end else if (engine_run) begin
      partial    <= product_sum;
      operand    <= term << 1;
      multiplier <= (first_bit ? source_multiplier : multiplier) >> 1;
      if (!step_done) begin
        engine_bit <= engine_bit + 4'd1;
      end else if (engine_step == STEP_TILE_LAST || engine_step == STEP_STACK_LAST) begin
        engine_bit  <= '0;
        engine_step <= STEP_STACK;
        engine_run  <= |jobs_left;
        engine_slot <= job_slot;
      end else begin
        engine_bit  <= '0;
        engine_step <= engine_step + 4'd1;
      end
    end else if ((|jobs_left) & (engine_step == STEP_STACK)) begin
      engine_run  <= 1'b1;
      engine_slot <= job_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      q_step_sq <= '0;
      step_p    <= '0;
      step_a    <= '0;
      step_v    <= '0;
      square_xx <= '0;
      square_xy <= '0;
      square_yy <= '0;
      stack_a   <= '0;
      stack_b   <= '0;
    end else if (step_done) begin
      case (engine_step)
        4'd0:    q_step_sq <= product_sum[19:0];
        4'd1:    step_p    <= product_sum;
        4'd2:    step_a    <= product_sum;
        4'd3:    step_v    <= product_sum;
        4'd4:    square_xx <= product_sum;
        4'd5:    square_xy <= product_sum;
        4'd6:    square_yy <= product_sum;
        4'd8:    stack_a[engine_slot] <= product_sum[25:0];
        4'd10:   stack_b[engine_slot] <= product_sum[25:0];
        default: ;
      endcase
    end
  end

  // Row and column passes
  stack_engine #(.W(W)) u_engine (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .stk_data       (stk_data_q),
    .stk_valid      (stk_valid_q),
    .stk_last       (stk_last_q),
    .stk_pixel      (stk_pixel_q),
    .stk_ready      (engine_stk_ready),
    .tile_start     (tile_accept),
    .tile_stacks    (tile_stacks_q),
    .busy           (engine_busy),
    .spec_valid     (spec_valid),
    .spec_re        (spec_re),
    .spec_im        (spec_im),
    .spec_qx        (spec_qx),
    .spec_qy        (spec_qy),
    .spec_pixel     (spec_pixel),
    .spec_first     (spec_first),
    .spec_tile_last (spec_tile_last),
    .bist_en        (bist_en_q),
    .bist_we        (bist_we_q),
    .bist_re        (bist_re_q),
    .bist_data      (bist_data_q),
    .bist_clr       (bist_clr_q),
    .bist_addr      (bist_addr_q),
    .bist_fail      (engine_fail)
  );

  // Run the weighting clock from the cycle after a sample enters until the
  // last one leaves stage 8, and through reset for the synchronous clear.
  // Stage 1 stays on clk, so its valid bit opens the gate a cycle ahead.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_enable <= 1'b1;
    end else begin
      weight_enable <= spec_valid | weight_active;
    end
  end

  clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_enable),
    .test_mode (test_mode),
    .gclk      (weight_clk)
  );

  // Lune and weight of every frequency sample
  lune_mask u_lune (
    .clk       (clk),
    .gclk      (weight_clk),
    .rst_n     (reset_n),
    .center_x  (center_x),
    .center_y  (center_y),
    .q_step    (q_step),
    .q_step_sq (q_step_sq),
    .radius_sq (radius_sq),
    .pixel     (spec_pixel),
    .qx        (spec_qx),
    .qy        (spec_qy),
    .plus      (lune_plus),
    .minus     (lune_minus)
  );

  phase_weight #(.W(W)) u_weight (
    .clk        (clk),
    .gclk       (weight_clk),
    .rst_n      (reset_n),
    .square_xx  (square_xx),
    .square_xy  (square_xy),
    .square_yy  (square_yy),
    .stack_a    (stack_a),
    .stack_b    (stack_b),
    .in_valid   (spec_valid),
    .in_re      (spec_re),
    .in_im      (spec_im),
    .in_qx      (spec_qx),
    .in_qy      (spec_qy),
    .in_slot    (spec_slot),
    .in_first   (spec_first),
    .in_last    (spec_tile_last),
    .lune_plus  (lune_plus),
    .lune_minus (lune_minus),
    .out_valid  (acc_valid),
    .out_write  (acc_write),
    .out_first  (acc_first),
    .out_last   (acc_last),
    .out_addr   (acc_addr),
    .out_re     (acc_re),
    .out_im     (acc_im),
    .active     (weight_active)
  );

  // Accumulation and reduction
  spectrum_acc #(.W(W)) u_acc (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (acc_valid),
    .in_write   (acc_write),
    .in_first   (acc_first),
    .in_last    (acc_last),
    .in_addr    (acc_addr),
    .in_re      (acc_re),
    .in_im      (acc_im),
    .tile_start (tile_accept),
    .tile_empty (tile_accept & (tile_stacks_q == 9'd0)),
    .tile_done  (tile_done),
    .red_rd     (red_honoured),
    .red_addr   (red_addr_q),
    .red_data   (red_data),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_re    (bist_re_q),
    .bist_data  (bist_data_q),
    .bist_clr   (bist_clr_q),
    .bist_addr  (bist_addr_q),
    .bist_fail  (acc_fail)
  );

endmodule
