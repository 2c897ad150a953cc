// Kiowa-SSB reference arithmetic
package ssb_ref_pkg;

  localparam int W = ssb_pkg::FFT_WIDTH;

  // Decoded tile configuration
  typedef struct {
    int          rx;
    int          ry;
    int          center_x;
    int          center_y;
    int          q_step;
    longint      radius_sq;
    int          defocus;
    int          astig_re;
    int          astig_im;
    bit          skip_ingest;
    logic [39:0] piece_base;
    logic [39:0] stack_base;
    logic [39:0] spectrum_base;
  } tile_cfg_t;

  function automatic int sext24(logic [23:0] value);
    return int'(signed'({{8{value[23]}}, value}));
  endfunction

  function automatic tile_cfg_t decode_config(logic [255:0] beat0, logic [255:0] beat1);
    tile_cfg_t cfg;
    cfg.rx = int'(beat0[4:0]) + 1;
    cfg.ry = int'(beat0[9:5]) + 1;
    cfg.center_x = int'(beat0[15:10]);
    cfg.center_y = int'(beat0[21:16]);
    cfg.q_step = int'(beat0[31:22]);
    cfg.radius_sq = longint'(beat0[63:32]);
    cfg.defocus = sext24(beat0[87:64]);
    cfg.astig_re = sext24(beat0[111:88]);
    cfg.astig_im = sext24(beat0[135:112]);
    cfg.skip_ingest = beat0[136];
    cfg.piece_base = {beat1[39:11], 11'd0};
    cfg.stack_base = {beat1[79:51], 11'd0};
    cfg.spectrum_base = {beat1[119:86], 6'd0};
    return cfg;
  endfunction

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Arithmetic of the specification, bit for bit
  class reference;

    static int points = 32;
    static int twiddle_c [16];
    static int twiddle_s [16];
    static int weight_c [1024];
    static int weight_s [1024];

    static function int round_half_up(real value);
      return int'($floor(value + 0.5));
    endfunction

    static function void build_tables();
      real pi;
      pi = 3.14159265358979323846;
      for (int m = 0; m < 16; m++) begin
        twiddle_c[m] = round_half_up(32767.0 * $cos(2.0 * pi * m / 32.0));
        twiddle_s[m] = round_half_up(-32767.0 * $sin(2.0 * pi * m / 32.0));
      end
      for (int i = 0; i < 1024; i++) begin
        weight_c[i] = round_half_up(32767.0 * $cos(2.0 * pi * i / 1024.0));
        weight_s[i] = round_half_up(32767.0 * $sin(2.0 * pi * i / 1024.0));
      end
    endfunction




    static function int bitrev5(int k);
      return ((k & 1) << 4) | ((k & 2) << 2) | (k & 4) | ((k & 8) >> 2) | ((k & 16) >> 4);
    endfunction

    // 32-point DIF transform, each stage halving
    static function void transform(input int in_re [32], input int in_im [32],
                                      output int out_re [32], output int out_im [32]);
      int a_re [32];
      int a_im [32];
      a_re = in_re;
      a_im = in_im;
      for (int s = 0; s < 5; s++) begin
        int h;
        h = 16 >> s;
        for (int b = 0; b < 32; b += 2 * h) begin
          for (int j = 0; j < h; j++) begin
            int u_re, u_im, v_re, v_im, d_re, d_im, m;
            u_re = a_re[b + j];
            u_im = a_im[b + j];
            v_re = a_re[b + j + h];
            v_im = a_im[b + j + h];
            a_re[b + j] = (u_re + v_re) >>> 1;
            a_im[b + j] = (u_im + v_im) >>> 1;
            d_re = (u_re - v_re) >>> 1;
            d_im = (u_im - v_im) >>> 1;
            m = j << s;
            if (m == 0) begin
              a_re[b + j + h] = d_re;
              a_im[b + j + h] = d_im;
            end else if (m == 8) begin
              a_re[b + j + h] = d_im;
              a_im[b + j + h] = -d_re;
            end else begin
              longint re, im;
              re = longint'(d_re) * twiddle_c[m] - longint'(d_im) * twiddle_s[m] + 16384;
              im = longint'(d_re) * twiddle_s[m] + longint'(d_im) * twiddle_c[m] + 16384;
              a_re[b + j + h] = int'(re >>> 15);
              a_im[b + j + h] = int'(im >>> 15);
            end
          end
        end
      end
      for (int k = 0; k < 32; k++) begin
        out_re[k] = a_re[bitrev5(k)];
        out_im[k] = a_im[bitrev5(k)];
      end
    endfunction

    // Probe phase in 2^-32 turn
    static function logic [31:0] chi(tile_cfg_t cfg, longint vx, longint vy);
      longint p, t, v, sum;
      p = longint'(cfg.defocus) + longint'(cfg.astig_re);
      t = 2 * longint'(cfg.astig_im);
      v = longint'(cfg.defocus) - longint'(cfg.astig_re);
      sum = p * vx * vx + t * vx * vy + v * vy * vy;
      return sum[31:0];
    endfunction

    // Add one stack's weighted lunes into the spectrum
    static function void add_stack(input tile_cfg_t cfg, input int px, input int py,
                                      input int counts [1024],
                                      inout logic [31:0] acc_re [1024], inout logic [31:0] acc_im [1024]);
      int row_re [32][32];
      int row_im [32][32];
      int line_re [32];
      int line_im [32];
      int res_re [32];
      int res_im [32];
      longint kx, ky;

      // Run the row pass
      for (int y = 0; y < points; y++) begin
        for (int x = 0; x < points; x++) begin
          line_re[x] = counts[32 * y + x] << (W - 14);
          line_im[x] = 0;
        end
        transform(line_re, line_im, res_re, res_im);
        for (int q = 0; q < points; q++) begin
          row_re[y][q] = res_re[q];
          row_im[y][q] = res_im[q];
        end
      end

      kx = 32 * (2 * px - cfg.center_x);
      ky = 32 * (2 * py - cfg.center_y);

      // Run the column pass, mask and weight
      for (int qx = 0; qx < points; qx++) begin
        for (int y = 0; y < points; y++) begin
          line_re[y] = row_re[y][qx];
          line_im[y] = row_im[y][qx];
        end
        transform(line_re, line_im, res_re, res_im);
        for (int qy = 0; qy < points; qy++) begin
          longint nx, ny, big_qx, big_qy, a0, am, ap;
          logic [31:0] theta;
          int index;
          bit plus_lune, minus_lune;
          longint p_re, p_im;
          nx = (qx >= 16) ? qx - 32 : qx;
          ny = (qy >= 16) ? qy - 32 : qy;
          big_qx = nx * cfg.q_step;
          big_qy = ny * cfg.q_step;
          a0 = kx * kx + ky * ky;
          am = (kx - big_qx) * (kx - big_qx) + (ky - big_qy) * (ky - big_qy);
          ap = (kx + big_qx) * (kx + big_qx) + (ky + big_qy) * (ky + big_qy);
          plus_lune = (a0 < cfg.radius_sq) && (am < cfg.radius_sq) && (ap >= cfg.radius_sq);
          minus_lune = (a0 < cfg.radius_sq) && (ap < cfg.radius_sq) && (am >= cfg.radius_sq);
          if (qx == 0 && qy == 0) begin
            plus_lune = 0;
            minus_lune = 0;
          end
          if (plus_lune || minus_lune) begin
            if (plus_lune)
              theta = chi(cfg, kx, ky) - chi(cfg, kx - big_qx, ky - big_qy);
            else
              theta = chi(cfg, kx, ky) - chi(cfg, kx + big_qx, ky + big_qy);
            index = int'(theta[31:22]);
            p_re = longint'(res_re[qy]) * weight_c[index] - longint'(res_im[qy]) * weight_s[index] + 16384;
            p_im = longint'(res_re[qy]) * weight_s[index] + longint'(res_im[qy]) * weight_c[index] + 16384;
            p_re = p_re >>> 15;
            p_im = p_im >>> 15;
            acc_re[32 * qy + qx] = acc_re[32 * qy + qx] + p_re[31:0];
            acc_im[32 * qy + qx] = acc_im[32 * qy + qx] + p_im[31:0];
          end
        end
      end
    endfunction

    // Count the lune samples of one tile, for the workload report
    static function int lune_samples(tile_cfg_t cfg);
      int total;
      total = 0;
      for (int py = 0; py < cfg.ry; py++) begin
        for (int px = 0; px < cfg.rx; px++) begin
          longint kx, ky;
          kx = 32 * (2 * px - cfg.center_x);
          ky = 32 * (2 * py - cfg.center_y);
          for (int q = 1; q < 1024; q++) begin
            longint nx, ny, a0, am, ap;
            nx = ((q % 32) >= 16) ? (q % 32) - 32 : (q % 32);
            ny = ((q / 32) >= 16) ? (q / 32) - 32 : (q / 32);
            a0 = kx * kx + ky * ky;
            am = (kx - nx * cfg.q_step) ** 2 + (ky - ny * cfg.q_step) ** 2;
            ap = (kx + nx * cfg.q_step) ** 2 + (ky + ny * cfg.q_step) ** 2;
            if (a0 < cfg.radius_sq && ((am < cfg.radius_sq) != (ap < cfg.radius_sq)))
              total++;
          end
        end
      end
      return total;
    endfunction

  endclass

endpackage
