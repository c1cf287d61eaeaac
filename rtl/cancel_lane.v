// Cancellation lane: rebuilds and subtracts the other burst, tracks and slices its own.
module cancel_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  // pass, held by pass_ctrl for a whole pass
  input  wire        pass_start,           // pulse, one cycle before the loop load
  input  wire        pass_decisions,       // rebuild from decisions, else from known symbols
  input  wire        pass_parity,
  input  wire        pass_last,
  input  wire        pass_first,           // LS angle
  input  wire        integral_clear,       // loop starts from a zero integral
  input  wire [10:0] burst_length,
  input  wire [7:0]  other_first_group,    // ((tX - tY) >> 1) >> 2, registered
  input  wire [11:0] own_angle,
  input  wire [1:0]  gain_shift,           // added to KP and KI, up to 7
  input  wire [11:0] other_gain_re,
  input  wire [11:0] other_gain_im,
  input  wire [2:0]  kp,
  input  wire [2:0]  ki,
  input  wire [3:0]  sb_shift,
  output wire        ready,                // decision prefetch filled
  output wire        idle,                 // no symbol in flight, amplitude settled

  // symbol issue
  input  wire        symbol_valid,
  input  wire [9:0]  symbol_index,
  input  wire        symbol_past,
  input  wire [12:0] other_index,          // other burst's symbol, with the issue
  input  wire [23:0] sample_data,          // {Q, I}, four cycles after the issue

  // known symbols: the other burst's are loaded here, the own burst's held by the other lane
  input  wire        known_load,
  input  wire [63:0] known_data,
  output wire [63:0] known_pattern,
  input  wire [63:0] own_pattern,

  // the other lane's phases and amplitude
  input  wire [11:0] other_phase,
  input  wire [11:0] other_phase_delta,
  input  wire [11:0] other_amplitude,
  input  wire [3:0]  own_phase_index,      // other lane's j, with the issue
  output wire [11:0] own_phase,
  output wire [11:0] own_phase_delta,
  output wire [11:0] own_amplitude,

  // own preamble correlation and its angle, found in lane_engine
  output reg  [13:0] correlation_re,
  output reg  [13:0] correlation_im,
  output wire        pass_done,            // C complete, at the end of a pass before the last
  input  wire        preamble_angle_load,
  input  wire [11:0] preamble_angle,

  // decision store
  output reg         decision_write,
  output reg  [7:0]  decision_write_group,
  output reg  [7:0]  decision_write_data,
  output reg         decision_read_request,
  output reg  [7:0]  decision_read_group,
  input  wire        decision_read_accept,
  input  wire        decision_read_valid,
  input  wire [7:0]  decision_read_data,

  // soft bits
  output reg         soft_valid,
  output reg         soft_last,
  output reg  [5:0]  soft_re,
  output reg  [5:0]  soft_im
);

  // STAGE VALID BITS
  // Stage k holds the symbol issued k cycles ago.
  reg  [14:1] stage_valid;
  reg  [14:1] stage_past;
  reg  [14:1] stage_last;
  reg         load_pending;
  reg         loop_load;

  // PASS SETTINGS
  // Local copies, taken at each pass start, keep the long wires from the
  // slot registers out of the symbol paths.
  reg [10:0] length_held;
  reg [9:0]  last_index;
  reg [4:0]  entries;                      // ceil(BURST_LEN / 64)
  reg [6:0]  last_length;                  // symbols in the last segment
  reg [11:0] angle_held;
  reg [11:0] gain_re_held;
  reg [11:0] gain_im_held;
  reg [2:0]  kp_held;
  reg [2:0]  ki_held;
  reg [3:0]  sb_shift_held;

  wire [3:0]  kp_raised = {1'b0, kp} + {2'b00, gain_shift};
  wire [3:0]  ki_raised = {1'b0, ki} + {2'b00, gain_shift};
  wire [11:0] angle_next;

  always @(posedge clk) begin
    if (pass_start) begin
      length_held   <= burst_length;
      last_index    <= burst_length[9:0] - 10'd1;
      entries       <= burst_length[10:6] + {4'd0, burst_length[5:0] != 6'd0};
      last_length   <= {burst_length[5:0] == 6'd0, burst_length[5:0]};
      angle_held    <= pass_first ? own_angle : angle_next;
      gain_re_held  <= other_gain_re;
      gain_im_held  <= other_gain_im;
      kp_held       <= kp_raised[3] ? 3'd7 : kp_raised[2:0];
      ki_held       <= ki_raised[3] ? 3'd7 : ki_raised[2:0];
      sb_shift_held <= sb_shift;
    end
  end

  wire symbol_last = symbol_index == last_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= 14'd0;
      stage_past   <= 14'd0;
      stage_last   <= 14'd0;
      load_pending <= 1'b0;
      loop_load    <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[13:1], symbol_valid};
      stage_past   <= {stage_past[13:1], symbol_past};
      stage_last   <= {stage_last[13:1], symbol_last};
      load_pending <= pass_start;
      loop_load    <= load_pending;
    end
  end

  // CLOCK GATES
  // The loop registers must hold between symbols, so their gate follows the
  // loop stage exactly. The other stages run while any symbol is in flight.
  wire store_busy;
  wire pipe_enable = symbol_valid | (|stage_valid) | load_pending | loop_load | pass_start | store_busy;
  wire loop_enable = stage_valid[10] | loop_load;
  wire pipe_clk;
  wire loop_clk;

  clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .test_mode (test_mode),
    .gated_clk (pipe_clk)
  );

  clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (loop_enable),
    .test_mode (test_mode),
    .gated_clk (loop_clk)
  );

  // OTHER BURST'S SYMBOL INDEX
  wire        other_in_pass = !other_index[12] && (pass_decisions ? other_index < {2'd0, length_held} : other_index < 13'd32);
  wire [5:0]  known_shift   = {other_index[4:0], 1'b0};

  // DECISION PREFETCH
  // Two bytes of the other burst's previous pass, current and next. Bytes
  // are read as the other index enters a new group of four symbols.
  reg  [7:0] prefetch_current;
  reg  [7:0] prefetch_next;
  reg        prefetch_current_valid;
  reg        prefetch_next_valid;

  wire       group_advance = symbol_valid && other_index[1:0] == 2'd3;
  wire       first_group   = pass_start;
  wire       fill_current  = decision_read_valid && !prefetch_current_valid;
  wire       fill_next     = decision_read_valid && prefetch_current_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_current_valid <= 1'b0;
      prefetch_next_valid    <= 1'b0;
      decision_read_request  <= 1'b0;
    end else if (first_group) begin
      prefetch_current_valid <= 1'b0;
      prefetch_next_valid    <= 1'b0;
      decision_read_request  <= pass_decisions;
    end else begin
      if (decision_read_accept)
        decision_read_request <= 1'b0;
      if (fill_current)
        prefetch_current_valid <= 1'b1;
      if (fill_next)
        prefetch_next_valid <= 1'b1;
      if (fill_current)
        decision_read_request <= 1'b1;
      if (group_advance && pass_decisions)
        decision_read_request <= 1'b1;
    end
  end

  // A byte that returns in the cycle of an advance goes straight to current.
  always @(posedge clk) begin
    if (first_group)
      decision_read_group <= other_first_group;
    else if (fill_current || group_advance)
      decision_read_group <= decision_read_group + 8'd1;
    if (fill_current)
      prefetch_current <= decision_read_data;
    if (fill_next)
      prefetch_next <= decision_read_data;
    if (group_advance)
      prefetch_current <= decision_read_valid ? decision_read_data : prefetch_next;
  end

  assign ready = !pass_decisions || prefetch_next_valid;

  // KNOWN SYMBOLS
  reg [63:0] known_symbols;

  always @(posedge clk) begin
    if (known_load)
      known_symbols <= known_data;
  end

  assign known_pattern = known_symbols;

  // STAGE 1: SYMBOL CODES
  reg        rebuild_active1;
  reg [1:0]  other_code1;
  reg [5:0]  other_rest1;

  always @(posedge pipe_clk) begin
    rebuild_active1 <= other_in_pass && !symbol_past;
    other_code1     <= pass_decisions ? prefetch_current[{other_index[1:0], 1'b0} +: 2] : known_symbols[known_shift +: 2];
    other_rest1     <= other_index[5:0];
  end

  // STAGE 2: CODE DELAY
  // The other lane's phase store takes two cycles, an index register and the
  // read with its slope, so P[j] and its slope arrive with stage 2.
  reg        rebuild_active2;
  reg [1:0]  other_code2;
  reg [5:0]  other_rest2;

  always @(posedge pipe_clk) begin
    rebuild_active2 <= rebuild_active1;
    other_code2     <= other_code1;
    other_rest2     <= other_rest1;
  end

  // STAGE 3: PHASE STORE CAPTURE
  reg        rebuild_active3;
  reg [1:0]  other_code3;
  reg [5:0]  other_rest3;
  reg [11:0] phase_base3;
  reg [11:0] phase_delta3;

  always @(posedge pipe_clk) begin
    rebuild_active3 <= rebuild_active2;
    other_code3     <= other_code2;
    other_rest3     <= other_rest2;
    phase_base3     <= other_phase;
    phase_delta3    <= other_phase_delta;
  end

  // STAGE 4: PHASE SLOPE
  reg        rebuild_active4;
  reg [1:0]  other_code4;
  reg [11:0] phase_base4;
  reg [17:0] phase_step4;

  wire signed [17:0] slope = $signed(phase_delta3) * $signed({1'b0, other_rest3});

  always @(posedge pipe_clk) begin
    rebuild_active4 <= rebuild_active3;
    other_code4     <= other_code3;
    phase_base4     <= phase_base3;
    phase_step4     <= slope;
  end

  // STAGE 5: INTERPOLATED PHASE
  reg        rebuild_active5;
  reg [1:0]  other_code5;
  reg [7:0]  other_phase5;

  wire [11:0] phase_sum = phase_base4 + phase_step4[17:6];

  always @(posedge pipe_clk) begin
    rebuild_active5 <= rebuild_active4;
    other_code5     <= other_code4;
    other_phase5    <= phase_sum[11:4];
  end

  // STAGE 6: DECISION TIMES ROTATION AND KNOWN-SYMBOL GAIN
  reg        rebuild_active6;
  reg [7:0]  rotated_re6;
  reg [7:0]  rotated_im6;
  reg [12:0] known_re6;
  reg [12:0] known_im6;

  wire [5:0] rebuild_cos;
  wire [5:0] rebuild_sin;

  phase_table u_rebuild_table (
    .index     (other_phase5[5:0]),
    .cos_value (rebuild_cos),
    .sin_value (rebuild_sin)
  );

  // rot(f) = (C, S), (-S, C), (-C, -S), (S, -C) by quadrant
  reg signed [7:0] vector_re;
  reg signed [7:0] vector_im;

  always @(*) begin
    case (other_phase5[7:6])
      2'd0: begin
        vector_re = {2'b00, rebuild_cos};
        vector_im = {2'b00, rebuild_sin};
      end
      2'd1: begin
        vector_re = -{2'b00, rebuild_sin};
        vector_im = {2'b00, rebuild_cos};
      end
      2'd2: begin
        vector_re = -{2'b00, rebuild_cos};
        vector_im = -{2'b00, rebuild_sin};
      end
      default: begin
        vector_re = {2'b00, rebuild_sin};
        vector_im = -{2'b00, rebuild_cos};
      end
    endcase
  end

  // d * rot = (dr c - di s, dr s + di c)
  wire signed [7:0] term_rc = other_code5[0] ? -vector_re : vector_re;
  wire signed [7:0] term_is = other_code5[1] ? -vector_im : vector_im;
  wire signed [7:0] term_rs = other_code5[0] ? -vector_im : vector_im;
  wire signed [7:0] term_ic = other_code5[1] ? -vector_re : vector_re;

  wire signed [12:0] gain_re = {gain_re_held[11], gain_re_held};
  wire signed [12:0] gain_im = {gain_im_held[11], gain_im_held};

  always @(posedge pipe_clk) begin
    rebuild_active6 <= rebuild_active5;
    rotated_re6     <= term_rc - term_is;
    rotated_im6     <= term_rs + term_ic;
    known_re6       <= (other_code5[0] ? -gain_re : gain_re) - (other_code5[1] ? -gain_im : gain_im);
    known_im6       <= (other_code5[1] ? -gain_re : gain_re) + (other_code5[0] ? -gain_im : gain_im);
  end

  // STAGE 7: AMPLITUDE PRODUCT AND ROUNDED KNOWN SYMBOL
  // The sample arrives four cycles after the issue and waits two more cycles
  // for the rebuilt sample.
  reg        rebuild_active7;
  reg [19:0] product_re7;
  reg [19:0] product_im7;
  reg [9:0]  known_re7;
  reg [9:0]  known_im7;
  reg [23:0] sample5;
  reg [23:0] sample6;
  reg [23:0] sample7;

  wire signed [12:0] amplitude_signed = {1'b0, other_amplitude};
  wire        [12:0] known_re_r       = known_re6 + 13'd8;
  wire        [12:0] known_im_r       = known_im6 + 13'd8;

  always @(posedge pipe_clk) begin
    rebuild_active7 <= rebuild_active6;
    product_re7     <= amplitude_signed * $signed(rotated_re6);
    product_im7     <= amplitude_signed * $signed(rotated_im6);
    known_re7       <= {known_re_r[12], known_re_r[12:4]};
    known_im7       <= {known_im_r[12], known_im_r[12:4]};
    sample5         <= sample_data;
    sample6         <= sample5;
    sample7         <= sample6;
  end

  // STAGE 8: REBUILT SAMPLE AND ROUNDED SAMPLE
  reg  [9:0] rebuilt_re8;
  reg  [9:0] rebuilt_im8;
  reg  [7:0] sample_re8;
  reg  [7:0] sample_im8;

  wire [19:0] rounded_re = product_re7 + 20'd512;
  wire [19:0] rounded_im = product_im7 + 20'd512;

  // r8(v) = clamp((v + 8) >> 4, -128, 127)
  function [7:0] round8;
    input [11:0] value;
    reg   [12:0] biased;
    begin
      biased = {value[11], value} + 13'd8;
      if (!biased[12] && biased[11])
        round8 = 8'd127;
      else if (biased[12] && !biased[11])
        round8 = 8'd128;
      else
        round8 = biased[11:4];
    end
  endfunction

  always @(posedge pipe_clk) begin
    if (!rebuild_active7)
      rebuilt_re8 <= 10'd0;
    else if (pass_decisions)
      rebuilt_re8 <= rounded_re[19:10];
    else
      rebuilt_re8 <= known_re7;
    if (!rebuild_active7)
      rebuilt_im8 <= 10'd0;
    else if (pass_decisions)
      rebuilt_im8 <= rounded_im[19:10];
    else
      rebuilt_im8 <= known_im7;
    sample_re8 <= stage_past[7] ? 8'd0 : round8(sample7[11:0]);
    sample_im8 <= stage_past[7] ? 8'd0 : round8(sample7[23:12]);
  end

  // STAGE 9: CANCELLATION
  reg [7:0] cancelled_re9;
  reg [7:0] cancelled_im9;

  function [7:0] clamp127;
    input [10:0] value;
    begin
      if (!value[10] && value[9:7] != 3'b000)
        clamp127 = 8'd127;
      else if (value[10] && (value[9:7] != 3'b111 || value[6:0] == 7'd0))
        clamp127 = 8'h81;
      else
        clamp127 = value[7:0];
    end
  endfunction

  wire [10:0] difference_re = {{3{sample_re8[7]}}, sample_re8} - {rebuilt_re8[9], rebuilt_re8};
  wire [10:0] difference_im = {{3{sample_im8[7]}}, sample_im8} - {rebuilt_im8[9], rebuilt_im8};

  always @(posedge pipe_clk) begin
    cancelled_re9 <= clamp127(difference_re);
    cancelled_im9 <= clamp127(difference_im);
  end

  // OWN PREAMBLE CORRELATION
  // C = sum of conj(p[n]) w over the first 32 symbols, each w taken as it
  // leaves stage 9. With |w| <= 127, C stays within 14 bits.
  reg  [5:0]  preamble_count;

  wire       preamble_symbol = stage_valid[9] && !preamble_count[5];
  wire [1:0] own_code        = own_pattern[{preamble_count[4:0], 1'b0} +: 2];
  wire [7:0] term_a_re       = own_code[0] ? -cancelled_re9 : cancelled_re9;
  wire [7:0] term_a_im       = own_code[0] ? -cancelled_im9 : cancelled_im9;
  wire [7:0] term_b_re       = own_code[1] ? -cancelled_re9 : cancelled_re9;
  wire [7:0] term_b_im       = own_code[1] ? -cancelled_im9 : cancelled_im9;

  // conj(a + jb) w = (a wr + b wi) + j (a wi - b wr)
  wire [13:0] preamble_re = {{6{term_a_re[7]}}, term_a_re} + {{6{term_b_im[7]}}, term_b_im};
  wire [13:0] preamble_im = {{6{term_a_im[7]}}, term_a_im} - {{6{term_b_re[7]}}, term_b_re};

  always @(posedge pipe_clk) begin
    if (pass_start) begin
      preamble_count <= 6'd0;
      correlation_re <= 14'd0;
      correlation_im <= 14'd0;
    end else if (preamble_symbol) begin
      preamble_count <= preamble_count + 6'd1;
      correlation_re <= correlation_re + preamble_re;
      correlation_im <= correlation_im + preamble_im;
    end
  end

  // STAGE 10: LOOP OPERANDS
  // The shift by KP is applied here, because the error of the shifted sample
  // is e << KP. The operands are zero when no symbol enters the loop, which
  // the loop load relies on.
  reg [16:0] value_re10;
  reg [16:0] value_im10;
  reg [16:0] value_sum10;
  reg [16:0] value_diff10;
  reg [16:0] value_re2_sum10;
  reg [16:0] value_re2_diff10;
  reg [16:0] value_im2_sum10;
  reg [16:0] value_im2_diff10;
  reg [16:0] value_re3_sum10;
  reg [16:0] value_re3_diff10;
  reg [16:0] value_im3_sum10;
  reg [16:0] value_im3_diff10;
  reg [16:0] value_re_neg10;
  reg [16:0] value_diff_neg10;
  reg [16:0] copy_re_n10;
  reg [16:0] copy_im_n10;
  reg [16:0] copy_sum_n10;
  reg [16:0] copy_re_neg_n10;
  reg [16:0] copy_sum_neg_n10;
  reg [16:0] copy_diff_neg_n10;
  reg [7:0]  cancelled_re10;
  reg [7:0]  cancelled_im10;

  wire [16:0] shifted_re = {{9{cancelled_re9[7]}}, cancelled_re9} << kp_held;
  wire [16:0] shifted_im = {{9{cancelled_im9[7]}}, cancelled_im9} << kp_held;
  wire [16:0] operand_re = stage_valid[9] ? shifted_re : 17'd0;
  wire [16:0] operand_im = stage_valid[9] ? shifted_im : 17'd0;

  always @(posedge pipe_clk) begin
    value_re10       <= operand_re;
    value_im10       <= operand_im;
    value_sum10      <= operand_re + operand_im;
    value_diff10     <= operand_re - operand_im;
    value_re2_sum10  <= {operand_re[15:0], 1'b0} + operand_im;
    value_re2_diff10 <= {operand_re[15:0], 1'b0} - operand_im;
    value_im2_sum10  <= operand_re + {operand_im[15:0], 1'b0};
    value_im2_diff10 <= operand_re - {operand_im[15:0], 1'b0};
    value_re3_sum10  <= {operand_re[15:0], 1'b0} + operand_re + operand_im;
    value_re3_diff10 <= {operand_re[15:0], 1'b0} + operand_re - operand_im;
    value_im3_sum10  <= operand_re + {operand_im[15:0], 1'b0} + operand_im;
    value_im3_diff10 <= {operand_im[15:0], 1'b0} + operand_im - operand_re;
    value_re_neg10   <= -operand_re;
    value_diff_neg10 <= operand_im - operand_re;
    copy_re_n10      <= ~operand_re;
    copy_im_n10      <= ~operand_im;
    copy_sum_n10     <= ~(operand_re + operand_im);
    copy_re_neg_n10  <= ~(-operand_re);
    copy_sum_neg_n10 <= ~(-(operand_re + operand_im));
    copy_diff_neg_n10 <= ~(operand_im - operand_re);
    cancelled_re10   <= cancelled_re9;
    cancelled_im10   <= cancelled_im9;
  end

  // STAGE 10: PHASE LOOP
  wire [11:0] loop_phase;

  phase_loop u_loop (
    .clk            (loop_clk),
    .load           (loop_load),
    .restart        (integral_clear),
    .angle          (angle_held),
    .kp             (kp_held),
    .ki             (ki_held),
    .value_re       (value_re10),
    .value_im       (value_im10),
    .value_sum      (value_sum10),
    .value_diff     (value_diff10),
    .value_re2_sum  (value_re2_sum10),
    .value_re2_diff (value_re2_diff10),
    .value_im2_sum  (value_im2_sum10),
    .value_im2_diff (value_im2_diff10),
    .value_re3_sum  (value_re3_sum10),
    .value_re3_diff (value_re3_diff10),
    .value_im3_sum  (value_im3_sum10),
    .value_im3_diff (value_im3_diff10),
    .value_re_neg   (value_re_neg10),
    .value_diff_neg (value_diff_neg10),
    .copy_re_n      (copy_re_n10),
    .copy_im_n      (copy_im_n10),
    .copy_sum_n     (copy_sum_n10),
    .copy_re_neg_n  (copy_re_neg_n10),
    .copy_sum_neg_n (copy_sum_neg_n10),
    .copy_diff_neg_n (copy_diff_neg_n10),
    .phase          (loop_phase)
  );

  // PHASE STORE
  // P[j] is the phase before the update of symbol 64 j. The phase after the
  // last symbol is read while that symbol is in stage 11, where the loop no
  // longer moves, and is not needed after the last pass.
  reg [9:0] loop_index;

  always @(posedge pipe_clk) begin
    if (stage_valid[10])
      loop_index <= loop_index + 10'd1;
    if (pass_start)
      loop_index <= 10'd0;
  end

  phase_store u_phase_store (
    .clk          (pipe_clk),
    .rst_n        (rst_n),
    .write_enable (stage_valid[10] && loop_index[5:0] == 6'd0),
    .write_bank   (pass_parity),
    .write_index  (loop_index[9:6]),
    .write_phase  (loop_phase),
    .end_write    (stage_valid[11] && stage_last[11] && !pass_last),
    .last_length  (last_length),
    .entries      (entries),
    .read_index   (own_phase_index),
    .busy         (store_busy),
    .read_phase   (own_phase),
    .read_delta   (own_phase_delta)
  );

  // STAGE 11: SOFT-BIT DEROTATION, QUADRANT AND TABLE
  // The soft bits are recomputed from the registered phase, outside the loop.
  reg [7:0] soft_sample_re11;
  reg [7:0] soft_sample_im11;
  reg [5:0] soft_cos11;
  reg [5:0] soft_sin11;

  wire [5:0] soft_cos;
  wire [5:0] soft_sin;

  phase_table u_soft_table (
    .index     (loop_phase[9:4]),
    .cos_value (soft_cos),
    .sin_value (soft_sin)
  );

  always @(posedge pipe_clk) begin
    case (loop_phase[11:10])
      2'd0: begin
        soft_sample_re11 <= cancelled_re10;
        soft_sample_im11 <= cancelled_im10;
      end
      2'd1: begin
        soft_sample_re11 <= cancelled_im10;
        soft_sample_im11 <= -cancelled_re10;
      end
      2'd2: begin
        soft_sample_re11 <= -cancelled_re10;
        soft_sample_im11 <= -cancelled_im10;
      end
      default: begin
        soft_sample_re11 <= -cancelled_im10;
        soft_sample_im11 <= cancelled_re10;
      end
    endcase
    soft_cos11 <= soft_cos;
    soft_sin11 <= soft_sin;
  end

  // STAGE 12: PRODUCTS
  reg [13:0] re_cos12;
  reg [13:0] im_sin12;
  reg [13:0] im_cos12;
  reg [13:0] re_sin12;

  always @(posedge pipe_clk) begin
    re_cos12 <= $signed(soft_sample_re11) * $signed({1'b0, soft_cos11});
    im_sin12 <= $signed(soft_sample_im11) * $signed({1'b0, soft_sin11});
    im_cos12 <= $signed(soft_sample_im11) * $signed({1'b0, soft_cos11});
    re_sin12 <= $signed(soft_sample_re11) * $signed({1'b0, soft_sin11});
  end

  // STAGE 13: DEROTATED SAMPLE
  reg [14:0] derotated_re13;
  reg [14:0] derotated_im13;

  always @(posedge pipe_clk) begin
    derotated_re13 <= {re_cos12[13], re_cos12} + {im_sin12[13], im_sin12};
    derotated_im13 <= {im_cos12[13], im_cos12} - {re_sin12[13], re_sin12};
  end

  // STAGE 14: SLICER, SOFT BITS AND AMPLITUDE SUMS
  function [5:0] soft_clamp;
    input [14:0] value;
    input [3:0]  shift;
    reg   [14:0] shifted;
    begin
      shifted = $signed(value) >>> shift;
      if (!shifted[14] && shifted[13:5] != 9'd0)
        soft_clamp = 6'd31;
      else if (shifted[14] && shifted[13:5] != 9'h1ff)
        soft_clamp = 6'd32;
      else
        soft_clamp = shifted[5:0];
    end
  endfunction

  wire [1:0]  decision_code = {derotated_im13[14], derotated_re13[14]};
  wire [14:0] magnitude_re  = derotated_re13[14] ? -derotated_re13 : derotated_re13;
  wire [14:0] magnitude_im  = derotated_im13[14] ? -derotated_im13 : derotated_im13;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_last  <= 1'b0;
    end else begin
      soft_valid <= stage_valid[13];
      soft_last  <= stage_last[13];
    end
  end

  always @(posedge pipe_clk) begin
    soft_re <= soft_clamp(derotated_re13, sb_shift_held);
    soft_im <= soft_clamp(derotated_im13, sb_shift_held);
  end

  // AMPLITUDE SUMS
  reg [15:0] magnitude14;
  reg [25:0] amplitude_total;
  reg [10:0] amplitude_count;
  reg        divide_start;

  always @(posedge pipe_clk) begin
    magnitude14 <= {1'b0, magnitude_re} + {1'b0, magnitude_im};
    if (pass_start)
      amplitude_total <= 26'd0;
    else if (stage_valid[14] && !stage_past[14])
      amplitude_total <= amplitude_total + {10'd0, magnitude14};
    if (pass_start)
      amplitude_count <= 11'd0;
    else if (stage_valid[14] && !stage_past[14])
      amplitude_count <= amplitude_count + 11'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      divide_start <= 1'b0;
    else
      divide_start <= stage_valid[14] && stage_last[14] && !pass_last;
  end

  wire divide_busy;

  amplitude_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .total     (amplitude_total),
    .count     (amplitude_count),
    .busy      (divide_busy),
    .amplitude (own_amplitude)
  );

  // NEXT PASS ANGLE
  // The angle of C arrives while the amplitude divides. A lane whose C is
  // zero gets none and keeps its pass's starting angle.
  reg angle_fresh;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      angle_fresh <= 1'b0;
    else if (pass_start)
      angle_fresh <= 1'b0;
    else if (preamble_angle_load)
      angle_fresh <= 1'b1;
  end

  assign pass_done  = divide_start;
  assign angle_next = angle_fresh ? preamble_angle : angle_held;

  // DECISION BYTES
  reg [7:0] decision_byte;
  reg [9:0] decision_index;

  wire [7:0] decision_merged = {
    decision_index[1:0] == 2'd3 ? decision_code : decision_byte[7:6],
    decision_index[1:0] == 2'd2 ? decision_code : decision_byte[5:4],
    decision_index[1:0] == 2'd1 ? decision_code : decision_byte[3:2],
    decision_index[1:0] == 2'd0 ? decision_code : decision_byte[1:0]
  };

  always @(posedge pipe_clk) begin
    if (stage_valid[13])
      decision_byte <= decision_merged;
    if (stage_valid[13])
      decision_index <= decision_index + 10'd1;
    if (pass_start)
      decision_index <= 10'd0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decision_write <= 1'b0;
    else
      decision_write <= stage_valid[13] && (decision_index[1:0] == 2'd3 || stage_last[13]);
  end

  always @(posedge pipe_clk) begin
    decision_write_group <= decision_index[9:2];
    decision_write_data  <= decision_merged;
  end

  assign idle = !symbol_valid && stage_valid == 14'd0 && !soft_valid && !decision_write && !divide_start && !divide_busy && !store_busy && !load_pending && !loop_load;

endmodule
