// Residual tracker: rebuilds P1's burst over the residual pass and rounds what is left for the line.
module residual_tracker (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        clock_enable,
  input  wire        gain_load,        // start of the residual pass
  input  wire [11:0] half_gain_0_re,   // g_0, the first preamble half
  input  wire [11:0] half_gain_0_im,
  input  wire [11:0] half_gain_1_re,   // g_1, the second preamble half
  input  wire [11:0] half_gain_1_im,
  input  wire [7:0]  burst_offset,     // tP - (NOM - 96)
  input  wire [10:0] burst_length,
  input  wire [63:0] symbols,          // P1's pattern, symbol m in bits [2m+1:2m]
  input  wire        sample_valid,     // read_data holds the next sample
  input  wire [23:0] read_data,        // {Q, I}
  input  wire        state_save,
  input  wire        state_restore,
  output reg  [7:0]  residual          // {Q, I}, r4, three cycles after read_data
);

  localparam GAIN_SHIFT = 4;

  wire tracker_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (tracker_clk)
  );

  // STATE
  // Every register below except the residual itself is saved and restored together,
  // since a short round must continue from exactly the state of the residual pass.

  reg  [8:0]  position;             // k = s - tP of the sample in read_data
  reg         burst1;
  reg         first1;               // first sample of a symbol
  reg         decide1;              // first sample of a data symbol
  reg         preamble1;            // first sample of preamble symbols 0 to 30
  reg  [1:0]  code1;
  reg  [23:0] sample1;
  reg  [7:0]  y_re1;
  reg  [7:0]  y_im1;
  reg  [4:0]  coarse_r;
  reg  [4:0]  coarse_i;
  reg  [17:0] ramp_r;               // G(n)
  reg  [17:0] ramp_i;
  reg  [12:0] gain_sum;             // g_re + g_im
  reg  [12:0] gain_difference;      // g_re - g_im
  reg         burst2;
  reg         first2;
  reg  [1:0]  code2;                // decision of the symbol, held for its second sample
  reg  [23:0] sample2;
  reg         error_valid;
  reg  [13:0] error_re;
  reg  [13:0] error_im;
  reg  [1:0]  error_code;
  reg  [10:0] step_re;              // u of two symbols back
  reg  [10:0] step_im;

  localparam STATE_BITS = 9 + 4 + 2 + 24 + 16 + 10 + 36 + 26 + 2 + 2 + 24 + 1 + 28 + 2 + 22;

  wire [STATE_BITS-1:0] state_now = {
    position, burst1, first1, decide1, preamble1, code1, sample1, y_re1, y_im1,
    coarse_r, coarse_i, ramp_r, ramp_i, gain_sum, gain_difference,
    burst2, first2, code2, sample2, error_valid, error_re, error_im, error_code, step_re, step_im
  };

  reg  [STATE_BITS-1:0] state_saved;

  always @(posedge tracker_clk) begin
    if (state_save)
      state_saved <= state_now;
  end

  // SAMPLE INDEX
  // The pass never reaches k = 256, so only symbols below 128 are told apart. The
  // preamble is rebuilt even when BURST_LEN is shorter.

  wire       before_burst = position[8];
  wire [6:0] symbol_index = position[7:1];
  wire       known = (symbol_index[6:5] == 2'd0);
  wire       within_length = known || (burst_length[10:7] != 4'd0) || (symbol_index < burst_length[6:0]);
  wire       in_burst = sample_valid && !before_burst && within_length;
  wire       symbol_start = in_burst && !position[0];
  wire [1:0] known_code = symbols[{symbol_index[4:0], 1'b0} +: 2];

  // STAGE 1: R8 OF THE SAMPLE
  wire [8:0] real_rounded = {read_data[11], read_data[11:4]} + {8'd0, read_data[3]};
  wire [8:0] imaginary_rounded = {read_data[23], read_data[23:16]} + {8'd0, read_data[15]};

  // GAIN
  // G starts at 16 g_0 - 8 (g_1 - g_0) and adds the slope g_1 - g_0 with every symbol.
  // From symbol 32 on it also adds 16 u(n-3), the step that was registered two symbols
  // ago. The gain is G >> 4 held to 12 bits. G changes with the first sample of a
  // symbol in stage 1, so the slicer of the next symbol reads the new gain through the
  // coarse gain, and the sum and difference that rebuild it load in the same cycle as
  // that symbol's first sample.

  reg  [12:0] slope_r;              // g_1 - g_0
  reg  [12:0] slope_i;
  reg  [11:0] start_r;              // g_0
  reg  [11:0] start_i;
  reg         gain_start;

  wire [17:0] ramp_start_r = {{2{start_r[11]}}, start_r, 4'd0} - {{2{slope_r[12]}}, slope_r, 3'd0};
  wire [17:0] ramp_start_i = {{2{start_i[11]}}, start_i, 4'd0} - {{2{slope_i[12]}}, slope_i, 3'd0};
  wire [18:0] ramp_step_r = preamble1 ? 19'd0 : {{4{step_re[10]}}, step_re, 4'd0};
  wire [18:0] ramp_step_i = preamble1 ? 19'd0 : {{4{step_im[10]}}, step_im, 4'd0};
  wire [18:0] ramp_sum_r = {ramp_r[17], ramp_r} + {{6{slope_r[12]}}, slope_r} + ramp_step_r;
  wire [18:0] ramp_sum_i = {ramp_i[17], ramp_i} + {{6{slope_i[12]}}, slope_i} + ramp_step_i;
  wire [17:0] ramp_held_r = (ramp_sum_r[18:17] == 2'b01) ? 18'h1ffff : ((ramp_sum_r[18:17] == 2'b10) ? 18'h20000 : ramp_sum_r[17:0]);
  wire [17:0] ramp_held_i = (ramp_sum_i[18:17] == 2'b01) ? 18'h1ffff : ((ramp_sum_i[18:17] == 2'b10) ? 18'h20000 : ramp_sum_i[17:0]);
  wire [17:0] ramp_next_r = gain_start ? ramp_start_r : ramp_held_r;
  wire [17:0] ramp_next_i = gain_start ? ramp_start_i : ramp_held_i;
  wire [13:0] ramp_top_r = ramp_r[17:4];
  wire [13:0] ramp_top_i = ramp_i[17:4];
  wire [11:0] gain_r = (!ramp_top_r[13] && (ramp_top_r[12:11] != 2'b00)) ? 12'h7ff
                     : (ramp_top_r[13] && (ramp_top_r[12:11] != 2'b11)) ? 12'h800 : ramp_top_r[11:0];
  wire [11:0] gain_i = (!ramp_top_i[13] && (ramp_top_i[12:11] != 2'b00)) ? 12'h7ff
                     : (ramp_top_i[13] && (ramp_top_i[12:11] != 2'b11)) ? 12'h800 : ramp_top_i[11:0];

  always @(posedge tracker_clk) begin
    gain_start <= gain_load;
    if (gain_load) begin
      start_r <= half_gain_0_re;
      start_i <= half_gain_0_im;
      slope_r <= {half_gain_1_re[11], half_gain_1_re} - {half_gain_0_re[11], half_gain_0_re};
      slope_i <= {half_gain_1_im[11], half_gain_1_im} - {half_gain_0_im[11], half_gain_0_im};
    end
  end

  // COARSE GAIN FOR THE SLICER
  // The slicer needs only the signs of z, so it reads the top five bits of the gain.
  wire [11:0] magnitude_r = gain_r[11] ? (12'd0 - gain_r) : gain_r;
  wire [11:0] magnitude_i = gain_i[11] ? (12'd0 - gain_i) : gain_i;
  wire [11:0] magnitude_either = magnitude_r | magnitude_i;
  reg  [3:0]  coarse_shift;
  integer     b;

  always @(*) begin
    coarse_shift = 4'd0;
    for (b = 4; b < 12; b = b + 1)
      if (magnitude_either[b])
        coarse_shift = b[3:0] - 4'd3;
  end

  wire [12:0] gain_r_wide = {gain_r[11], gain_r};
  wire [12:0] gain_i_wide = {gain_i[11], gain_i};

  // STAGE 2: SLICER
  wire [12:0] product_rr = $signed(coarse_r) * $signed(y_re1);
  wire [12:0] product_ii = $signed(coarse_i) * $signed(y_im1);
  wire [12:0] product_ri = $signed(coarse_r) * $signed(y_im1);
  wire [12:0] product_ir = $signed(coarse_i) * $signed(y_re1);
  wire        z_re_negative = ($signed(product_rr) + $signed(product_ii)) < 14'sd0;
  wire        z_im_negative = ($signed(product_ri) - $signed(product_ir)) < 14'sd0;

  // STAGE 3: REBUILD, RESIDUAL AND ERROR
  // With d = (1 - 2 c0) + j (1 - 2 c1), Re r is +-(g_re - g_im) or +-(g_re + g_im) and
  // Im r is the other one, each negated by its own code bit.

  wire        code_mixed = code2[0] ^ code2[1];
  wire [12:0] rebuilt_re_magnitude = code_mixed ? gain_sum : gain_difference;
  wire [12:0] rebuilt_im_magnitude = code_mixed ? gain_difference : gain_sum;
  wire [13:0] rebuilt_re = code2[0] ? (14'd0 - {rebuilt_re_magnitude[12], rebuilt_re_magnitude})
                                    : {rebuilt_re_magnitude[12], rebuilt_re_magnitude};
  wire [13:0] rebuilt_im = code2[1] ? (14'd0 - {rebuilt_im_magnitude[12], rebuilt_im_magnitude})
                                    : {rebuilt_im_magnitude[12], rebuilt_im_magnitude};
  wire [13:0] taken_re = burst2 ? rebuilt_re : 14'd0;
  wire [13:0] taken_im = burst2 ? rebuilt_im : 14'd0;
  wire [13:0] left_re = {{2{sample2[11]}}, sample2[11:0]} - taken_re;
  wire [13:0] left_im = {{2{sample2[23]}}, sample2[23:12]} - taken_im;

  // r4 of the residual clamped to 12 bits equals clamp((w + 128) >> 8, -8, 7)
  wire [5:0]  top_re = left_re[13:8] + {5'd0, left_re[7]};
  wire [5:0]  top_im = left_im[13:8] + {5'd0, left_im[7]};
  wire [3:0]  residual_re = ($signed(top_re) > 6'sd7) ? 4'd7 : (($signed(top_re) < -6'sd8) ? 4'd8 : top_re[3:0]);
  wire [3:0]  residual_im = ($signed(top_im) > 6'sd7) ? 4'd7 : (($signed(top_im) < -6'sd8) ? 4'd8 : top_im[3:0]);

  // GAIN STEP
  // u of symbol n is registered in the cycle after its error, and G takes it with the
  // first sample of symbol n + 2, so that it first changes G(n + 3).

  wire [14:0] error_re_wide = {error_re[13], error_re};
  wire [14:0] error_im_wide = {error_im[13], error_im};
  wire [14:0] along_re = error_code[0] ? (15'd0 - error_re_wide) : error_re_wide;     // e_re d_re
  wire [14:0] along_im = error_code[1] ? (15'd0 - error_im_wide) : error_im_wide;     // e_im d_im
  wire [14:0] across_im = error_code[0] ? (15'd0 - error_im_wide) : error_im_wide;    // e_im d_re
  wire [14:0] across_re = error_code[1] ? error_re_wide : (15'd0 - error_re_wide);    // -e_re d_im
  wire [14:0] step_re_full = along_re + along_im;
  wire [14:0] step_im_full = across_im + across_re;
  wire        unused_step_fraction = ^{step_re_full[GAIN_SHIFT-1:0], step_im_full[GAIN_SHIFT-1:0]};

  // REGISTERS
  always @(posedge tracker_clk) begin
    if (state_restore) begin
      {position, burst1, first1, decide1, preamble1, code1, sample1, y_re1, y_im1,
       coarse_r, coarse_i, ramp_r, ramp_i, gain_sum, gain_difference,
       burst2, first2, code2, sample2, error_valid, error_re, error_im, error_code, step_re, step_im} <= state_saved;
    end else begin
      // sample index
      if (gain_load)
        position <= 9'd0 - {1'b0, burst_offset};
      else if (sample_valid)
        position <= position + 9'd1;

      // stage 1
      burst1 <= in_burst;
      first1 <= symbol_start;
      decide1 <= symbol_start && !known;
      preamble1 <= symbol_start && (symbol_index < 7'd31);
      code1 <= known_code;
      sample1 <= read_data;
      y_re1 <= (real_rounded[8:7] == 2'b01) ? 8'd127 : real_rounded[7:0];
      y_im1 <= (imaginary_rounded[8:7] == 2'b01) ? 8'd127 : imaginary_rounded[7:0];

      // gain
      coarse_r <= gain_r_wide[coarse_shift +: 5];
      coarse_i <= gain_i_wide[coarse_shift +: 5];
      if (gain_start || first1) begin
        ramp_r <= ramp_next_r;
        ramp_i <= ramp_next_i;
      end
      if (!burst1 || first1) begin
        gain_sum <= {gain_r[11], gain_r} + {gain_i[11], gain_i};
        gain_difference <= {gain_r[11], gain_r} - {gain_i[11], gain_i};
      end

      // stage 2
      burst2 <= burst1;
      first2 <= first1;
      sample2 <= sample1;
      if (decide1)
        code2 <= {z_im_negative, z_re_negative};
      else if (first1)
        code2 <= code1;

      // stage 3
      error_valid <= first2;
      if (first2) begin
        error_re <= left_re;
        error_im <= left_im;
        error_code <= code2;
      end
      if (error_valid) begin
        step_re <= step_re_full[14:GAIN_SHIFT];
        step_im <= step_im_full[14:GAIN_SHIFT];
      end
    end
    residual <= {residual_im, residual_re};
  end

endmodule
