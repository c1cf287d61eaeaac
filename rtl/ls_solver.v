// Joint least-squares estimate of both burst gains and of their starting phases, and P1's gain pass.
module ls_solver (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        clock_enable,
  input  wire        start,
  input  wire        gain_start,         // P1's preamble alone, giving its two half gains
  input  wire        abort,
  input  wire [10:0] start_position_a,
  input  wire [10:0] start_position_b,
  input  wire [6:0]  start_pattern_a,
  input  wire [6:0]  start_pattern_b,
  input  wire        symbols_load_a,     // load_data holds pattern A
  input  wire        symbols_load_b,     // load_data holds pattern B
  input  wire [63:0] load_data,
  output reg         read_valid,
  output reg  [10:0] read_position,
  input  wire [23:0] read_data,          // {Q, I}, four cycles after the request
  output reg         done,
  output reg         found,
  output reg  [10:0] position_a,
  output reg  [10:0] position_b,
  output reg  [6:0]  pattern_a,
  output reg  [6:0]  pattern_b,
  output reg  [11:0] gain_a_re,
  output reg  [11:0] gain_a_im,
  output reg  [11:0] gain_b_re,
  output reg  [11:0] gain_b_im,
  output wire [11:0] angle_a,
  output wire [11:0] angle_b,
  output reg  [1:0]  gain_shift,         // lane B's rise of KP and KI
  output wire [63:0] pattern_symbols_a,
  output wire [63:0] pattern_symbols_b,
  output wire [11:0] half_gain_0_re,     // g_0 and g_1 of the gain pass
  output wire [11:0] half_gain_0_im,
  output wire [11:0] half_gain_1_re,
  output wire [11:0] half_gain_1_im
);

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] READ  = 3'd1;
  localparam [2:0] DRAIN = 3'd2;
  localparam [2:0] SOLVE = 3'd3;

  wire solver_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (solver_clk)
  );

  reg [2:0]  state;
  reg        single_pass;
  wire       read_start = start || gain_start;
  reg [63:0] symbols_a;
  reg [63:0] symbols_b;
  wire       exchange;                // results of A and B trade places

  always @(posedge solver_clk) begin
    if (symbols_load_a)
      symbols_a <= load_data;
    if (symbols_load_b)
      symbols_b <= load_data;
    if (start) begin
      position_a <= start_position_a;
      position_b <= start_position_b;
      pattern_a <= start_pattern_a;
      pattern_b <= start_pattern_b;
    end else if (exchange) begin
      position_a <= position_b;
      position_b <= position_a;
      pattern_a <= pattern_b;
      pattern_b <= pattern_a;
    end
  end

  // INSTANTS
  // Instants 0 to 31 are tA + 2m and 32 to 63 are tB + 2n. For each one the other
  // burst's symbol index is (t - tOther) / 2, valid from 0 to 31.

  reg  [5:0]  instant;
  reg  [11:0] other_distance;       // t - tOther
  wire        second_half = instant[5];
  wire        other_inside = (other_distance[11:6] == 6'd0);
  wire [4:0]  other_index = other_distance[5:1];
  wire [1:0]  own_symbol = second_half ? symbols_b[{instant[4:0], 1'b0} +: 2] : symbols_a[{instant[4:0], 1'b0} +: 2];
  wire [1:0]  other_symbol = second_half ? symbols_a[{other_index, 1'b0} +: 2] : symbols_b[{other_index, 1'b0} +: 2];
  wire [11:0] a_minus_b = {1'b0, start_position_a} - {1'b0, start_position_b};
  wire [11:0] b_minus_a = {1'b0, position_b} - {1'b0, position_a};

  always @(posedge solver_clk) begin
    if (read_start) begin
      read_position <= start_position_a;
      other_distance <= a_minus_b;
    end else if (read_valid && (instant == 6'd31)) begin
      read_position <= position_b;
      other_distance <= b_minus_a;
    end else begin
      read_position <= read_position + 11'd2;
      other_distance <= other_distance + 12'd2;
    end
  end

  // {a valid, a code, b valid, b code} of each read, delayed to meet its data
  reg  [5:0] symbol_pipe0;
  reg  [5:0] symbol_pipe1;
  reg  [5:0] symbol_pipe2;
  reg  [5:0] symbol_pipe3;
  reg  [3:0] read_pipe;
  // The gain pass accumulates its second preamble half as burst B, so that ca and cb
  // hold the two halves.
  wire [5:0] issue_symbols = second_half ? {other_inside, other_symbol, 1'b1, own_symbol}
                           : single_pass ? {!instant[4], own_symbol, instant[4], own_symbol}
                                         : {1'b1, own_symbol, other_inside, other_symbol};

  always @(posedge solver_clk) begin
    symbol_pipe0 <= issue_symbols;
    symbol_pipe1 <= symbol_pipe0;
    symbol_pipe2 <= symbol_pipe1;
    symbol_pipe3 <= symbol_pipe2;
  end

  // SAMPLE ROUNDING
  // r8 is (v + 8) >> 4, which only needs the clamp at +128.

  wire [8:0] real_rounded = {read_data[11], read_data[11:4]} + {8'd0, read_data[3]};
  wire [8:0] imaginary_rounded = {read_data[23], read_data[23:16]} + {8'd0, read_data[15]};
  reg        sample_valid;
  reg  [7:0] sample_real;
  reg  [7:0] sample_imaginary;
  reg  [5:0] sample_symbols;

  always @(posedge solver_clk) begin
    sample_real <= (real_rounded[8:7] == 2'b01) ? 8'd127 : real_rounded[7:0];
    sample_imaginary <= (imaginary_rounded[8:7] == 2'b01) ? 8'd127 : imaginary_rounded[7:0];
    sample_symbols <= symbol_pipe3;
  end

  // PRODUCT TERMS
  // conj(s) y for s = (1 - 2 c0) + j (1 - 2 c1) is a sum of signed sample components.

  wire       a_valid = sample_symbols[5];
  wire [1:0] a_code = sample_symbols[4:3];
  wire       b_valid = sample_symbols[2];
  wire [1:0] b_code = sample_symbols[1:0];
  wire [9:0] y_real = {{2{sample_real[7]}}, sample_real};
  wire [9:0] y_imaginary = {{2{sample_imaginary[7]}}, sample_imaginary};
  wire [9:0] y_real_negated = 10'd0 - y_real;
  wire [9:0] y_imaginary_negated = 10'd0 - y_imaginary;

  reg        term_valid;
  reg        term_a_valid;
  reg        term_b_valid;
  reg [9:0]  term_ca_re;
  reg [9:0]  term_ca_im;
  reg [9:0]  term_cb_re;
  reg [9:0]  term_cb_im;
  reg [1:0]  term_rab_re;           // -1, 0 or 1
  reg [1:0]  term_rab_im;

  wire       same_real = (a_code[0] == b_code[0]) && (a_code[1] == b_code[1]);
  wire       opposite = (a_code[0] != b_code[0]) && (a_code[1] != b_code[1]);
  wire       plus_imaginary = (a_code[0] == b_code[1]) && (a_code[1] != b_code[0]);
  wire       minus_imaginary = (a_code[0] != b_code[1]) && (a_code[1] == b_code[0]);
  wire       both_valid = a_valid && b_valid;

  always @(posedge solver_clk) begin
    term_a_valid <= a_valid;
    term_b_valid <= b_valid;
    term_ca_re <= a_valid ? ((a_code[0] ? y_real_negated : y_real) + (a_code[1] ? y_imaginary_negated : y_imaginary)) : 10'd0;
    term_ca_im <= a_valid ? ((a_code[0] ? y_imaginary_negated : y_imaginary) + (a_code[1] ? y_real : y_real_negated)) : 10'd0;
    term_cb_re <= b_valid ? ((b_code[0] ? y_real_negated : y_real) + (b_code[1] ? y_imaginary_negated : y_imaginary)) : 10'd0;
    term_cb_im <= b_valid ? ((b_code[0] ? y_imaginary_negated : y_imaginary) + (b_code[1] ? y_real : y_real_negated)) : 10'd0;
    term_rab_re <= (both_valid && same_real) ? 2'b01 : ((both_valid && opposite) ? 2'b11 : 2'b00);
    term_rab_im <= (both_valid && plus_imaginary) ? 2'b01 : ((both_valid && minus_imaginary) ? 2'b11 : 2'b00);
  end

  // ACCUMULATION
  // Every correlation of two symbols is even, so Raa, Rbb and Rab are kept halved.

  reg [6:0]  raa_half;
  reg [6:0]  rbb_half;
  reg [7:0]  rab_re_half;
  reg [7:0]  rab_im_half;
  reg [15:0] ca_re;
  reg [15:0] ca_im;
  reg [15:0] cb_re;
  reg [15:0] cb_im;

  always @(posedge solver_clk) begin
    if (read_start) begin
      raa_half <= 7'd0;
      rbb_half <= 7'd0;
      rab_re_half <= 8'd0;
      rab_im_half <= 8'd0;
      ca_re <= 16'd0;
      ca_im <= 16'd0;
      cb_re <= 16'd0;
      cb_im <= 16'd0;
    end else if (term_valid) begin
      raa_half <= raa_half + {6'd0, term_a_valid};
      rbb_half <= rbb_half + {6'd0, term_b_valid};
      rab_re_half <= rab_re_half + {{6{term_rab_re[1]}}, term_rab_re};
      rab_im_half <= rab_im_half + {{6{term_rab_im[1]}}, term_rab_im};
      ca_re <= ca_re + {{6{term_ca_re[9]}}, term_ca_re};
      ca_im <= ca_im + {{6{term_ca_im[9]}}, term_ca_im};
      cb_re <= cb_re + {{6{term_cb_re[9]}}, term_cb_re};
      cb_im <= cb_im + {{6{term_cb_im[9]}}, term_cb_im};
    end
  end

  // PRODUCT SCHEDULE
  // Fifteen products of a halved correlation and a sum give det / 4 (steps 0 to 2)
  // and the four numerator components / 2 (steps 3 to 14, three each):
  //   numA = Rbb ca - Rab cb      numB = Raa cb - conj(Rab) ca
  // Steps 16 to 23 give |gA|^2 - |gB|^2. Each square is split as
  // x^2 = (x >>> 4) (16 x) + (x mod 16) x so that both products fit the 8 by 16 multiplier.

  localparam [2:0] R_RAA          = 3'd0;
  localparam [2:0] R_RBB          = 3'd1;
  localparam [2:0] R_RAB_RE       = 3'd2;
  localparam [2:0] R_RAB_IM       = 3'd3;
  localparam [2:0] R_GAIN_HIGH    = 3'd4;
  localparam [2:0] R_GAIN_LOW     = 3'd5;
  localparam [3:0] C_RBB          = 4'd0;
  localparam [3:0] C_RAB_RE       = 4'd1;
  localparam [3:0] C_RAB_IM       = 4'd2;
  localparam [3:0] C_CA_RE        = 4'd3;
  localparam [3:0] C_CA_IM        = 4'd4;
  localparam [3:0] C_CB_RE        = 4'd5;
  localparam [3:0] C_CB_IM        = 4'd6;
  localparam [3:0] C_GAIN_SHIFTED = 4'd7;
  localparam [3:0] C_GAIN         = 4'd8;
  localparam       ADD            = 1'b0;
  localparam       SUBTRACT       = 1'b1;

  reg  [4:0]  step;
  reg  [7:0]  schedule;        // {r operand, c operand, subtract}
  reg  [11:0] square_gain;     // gain component of steps 16 to 23
  reg  [7:0]  select_r;
  reg  [15:0] select_c;

  always @(*) begin
    case (step)
      5'd0:    schedule = {R_RAA,       C_RBB,          ADD};
      5'd1:    schedule = {R_RAB_RE,    C_RAB_RE,       SUBTRACT};
      5'd2:    schedule = {R_RAB_IM,    C_RAB_IM,       SUBTRACT};
      5'd3:    schedule = {R_RBB,       C_CA_RE,        ADD};
      5'd4:    schedule = {R_RAB_RE,    C_CB_RE,        SUBTRACT};
      5'd5:    schedule = {R_RAB_IM,    C_CB_IM,        ADD};
      5'd6:    schedule = {R_RBB,       C_CA_IM,        ADD};
      5'd7:    schedule = {R_RAB_RE,    C_CB_IM,        SUBTRACT};
      5'd8:    schedule = {R_RAB_IM,    C_CB_RE,        SUBTRACT};
      5'd9:    schedule = {R_RAA,       C_CB_RE,        ADD};
      5'd10:   schedule = {R_RAB_RE,    C_CA_RE,        SUBTRACT};
      5'd11:   schedule = {R_RAB_IM,    C_CA_IM,        SUBTRACT};
      5'd12:   schedule = {R_RAA,       C_CB_IM,        ADD};
      5'd13:   schedule = {R_RAB_RE,    C_CA_IM,        SUBTRACT};
      5'd14:   schedule = {R_RAB_IM,    C_CA_RE,        ADD};
      5'd16:   schedule = {R_GAIN_HIGH, C_GAIN_SHIFTED, ADD};
      5'd17:   schedule = {R_GAIN_LOW,  C_GAIN,         ADD};
      5'd18:   schedule = {R_GAIN_HIGH, C_GAIN_SHIFTED, ADD};
      5'd19:   schedule = {R_GAIN_LOW,  C_GAIN,         ADD};
      5'd20:   schedule = {R_GAIN_HIGH, C_GAIN_SHIFTED, SUBTRACT};
      5'd21:   schedule = {R_GAIN_LOW,  C_GAIN,         SUBTRACT};
      5'd22:   schedule = {R_GAIN_HIGH, C_GAIN_SHIFTED, SUBTRACT};
      default: schedule = {R_GAIN_LOW,  C_GAIN,         SUBTRACT};
    endcase
  end

  always @(*) begin
    case (step[2:1])
      2'd0:    square_gain = gain_a_re;
      2'd1:    square_gain = gain_a_im;
      2'd2:    square_gain = gain_b_re;
      default: square_gain = gain_b_im;
    endcase
  end

  always @(*) begin
    case (schedule[7:5])
      R_RAA:       select_r = {1'b0, raa_half};
      R_RBB:       select_r = {1'b0, rbb_half};
      R_RAB_RE:    select_r = rab_re_half;
      R_RAB_IM:    select_r = rab_im_half;
      R_GAIN_HIGH: select_r = square_gain[11:4];
      default:     select_r = {4'd0, square_gain[3:0]};
    endcase
    case (schedule[4:1])
      C_RBB:          select_c = {9'd0, rbb_half};
      C_RAB_RE:       select_c = {{8{rab_re_half[7]}}, rab_re_half};
      C_RAB_IM:       select_c = {{8{rab_im_half[7]}}, rab_im_half};
      C_CA_RE:        select_c = ca_re;
      C_CA_IM:        select_c = ca_im;
      C_CB_RE:        select_c = cb_re;
      C_CB_IM:        select_c = cb_im;
      C_GAIN_SHIFTED: select_c = {square_gain, 4'd0};
      default:        select_c = {{4{square_gain[11]}}, square_gain};
    endcase
  end

  // MULTIPLY AND ACCUMULATE
  reg         issue;
  reg  [7:0]  factor_r;
  reg  [15:0] factor_c;
  reg         factor_negative;
  reg         factor_first;
  reg         factor_valid;
  reg         product_valid;
  reg         product_negative;
  reg         product_first;
  reg  [23:0] product;
  reg  [24:0] accumulator;     // |gA|^2 - |gB|^2 reaches 2^23
  reg         factor_size_a;
  reg         product_size_a;
  reg         size_a_ready;
  reg  [23:0] size_a;          // |gA|^2, after the products of step 19
  wire [24:0] product_extended = {product[23], product};

  always @(posedge solver_clk) begin
    factor_r <= select_r;
    factor_c <= select_c;
    factor_negative <= schedule[0];
    factor_first <= (step == 5'd0) || (step == 5'd3) || (step == 5'd6) || (step == 5'd9) || (step == 5'd12) || (step == 5'd16);
    factor_size_a <= step == 5'd19;
    product <= $signed(factor_r) * $signed(factor_c);
    product_negative <= factor_negative;
    product_first <= factor_first;
    product_size_a <= factor_size_a;
    size_a_ready <= product_valid && product_size_a;
    if (size_a_ready)
      size_a <= accumulator[23:0];
    if (product_valid) begin
      if (product_first)
        accumulator <= product_negative ? (25'd0 - product_extended) : product_extended;
      else
        accumulator <= product_negative ? (accumulator - product_extended) : (accumulator + product_extended);
    end
  end

  // SOLVE SEQUENCE
  // Group 0 gives det and groups 1 to 4 the numerators of gA.re, gA.im, gB.re and
  // gB.im. The products of a group run while the previous component divides, and
  // the angle of gA is found while gB divides. Group 5 compares the gain sizes
  // while the angle of gB is found, and the results of A and B are exchanged
  // when both have finished and gB is the larger.

  localparam [2:0] ORDER_GROUP = 3'd5;

  reg  [2:0]  group;
  reg  [3:0]  group_time;
  reg         group_running;
  reg         numerator_ready;
  reg  [14:0] determinant;
  reg         divide_start;
  reg         divide_busy;
  reg  [1:0]  divide_index;
  reg         angle_start;
  reg         angle_index;
  reg         pipe_busy;
  wire        divide_done;
  wire [11:0] divide_quotient;
  wire        angle_done;
  wire [11:0] angle_value;
  reg  [11:0] angle_a_value;
  reg  [11:0] angle_b_value;
  reg         order_known;
  reg         angles_known;
  reg         b_stronger;

  wire        order_group = (group == ORDER_GROUP);
  wire [3:0]  group_issues = order_group ? 4'd7 : 4'd2;
  wire [3:0]  group_end = order_group ? 4'd10 : 4'd5;
  wire        group_ready = group_running && (group_time == group_end);
  wire        det_positive = !accumulator[24] && (accumulator != 25'd0);
  wire        next_divide = numerator_ready && !divide_busy && !divide_start;
  wire        finish = (state == SOLVE) && order_known && angles_known;

  assign exchange = finish && b_stronger;

  always @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      found <= 1'b0;
      read_valid <= 1'b0;
      instant <= 6'd0;
      read_pipe <= 4'd0;
      sample_valid <= 1'b0;
      term_valid <= 1'b0;
      pipe_busy <= 1'b0;
      issue <= 1'b0;
      factor_valid <= 1'b0;
      product_valid <= 1'b0;
      step <= 5'd0;
      group <= 3'd0;
      group_time <= 4'd0;
      group_running <= 1'b0;
      numerator_ready <= 1'b0;
      divide_start <= 1'b0;
      divide_busy <= 1'b0;
      divide_index <= 2'd0;
      angle_start <= 1'b0;
      angle_index <= 1'b0;
      order_known <= 1'b0;
      angles_known <= 1'b0;
      b_stronger <= 1'b0;
      single_pass <= 1'b0;
    end else begin
      done <= 1'b0;
      divide_start <= 1'b0;
      angle_start <= 1'b0;

      // sample pipeline
      read_pipe <= {read_pipe[2:0], read_valid && !abort};
      sample_valid <= read_pipe[3] && !abort;
      term_valid <= sample_valid && !abort;
      pipe_busy <= (read_pipe != 4'd0) || sample_valid || term_valid;

      // product pipeline
      factor_valid <= issue;
      product_valid <= factor_valid;
      issue <= 1'b0;

      if (abort) begin
        state <= IDLE;
        read_valid <= 1'b0;
        group_running <= 1'b0;
        numerator_ready <= 1'b0;
        divide_busy <= 1'b0;
        factor_valid <= 1'b0;
        product_valid <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (read_start) begin
              state <= READ;
              read_valid <= 1'b1;
              instant <= 6'd0;
              single_pass <= gain_start;
            end
          end
          READ: begin
            instant <= instant + 6'd1;
            if ((instant == 6'd63) || (single_pass && (instant == 6'd31))) begin
              read_valid <= 1'b0;
              state <= DRAIN;
            end
          end
          // wait until the last sample has been accumulated
          DRAIN: begin
            if (!pipe_busy && !read_pipe[0] && single_pass) begin
              state <= IDLE;
              done <= 1'b1;
              found <= 1'b1;
            end else if (!pipe_busy && !read_pipe[0]) begin
              state <= SOLVE;
              group <= 3'd0;
              group_time <= 4'd0;
              group_running <= 1'b1;
              step <= 5'd0;
              issue <= 1'b1;
            end
          end
          SOLVE: begin
            // products of one group
            if (group_running) begin
              group_time <= group_time + 4'd1;
              if (group_time < group_issues) begin
                issue <= 1'b1;
                step <= step + 5'd1;
              end
              if (group_ready) begin
                group_running <= 1'b0;
                if (group == 3'd0) begin
                  if (det_positive) begin
                    group <= 3'd1;
                    group_time <= 4'd0;
                    group_running <= 1'b1;
                    step <= 5'd3;
                    issue <= 1'b1;
                  end else begin
                    state <= IDLE;
                    done <= 1'b1;
                    found <= 1'b0;
                  end
                end else if (order_group) begin
                  order_known <= 1'b1;
                  b_stronger <= accumulator[24];
                end else begin
                  numerator_ready <= 1'b1;
                end
              end
            end

            // divisions
            if (next_divide) begin
              numerator_ready <= 1'b0;
              divide_start <= 1'b1;
              divide_busy <= 1'b1;
              if (group != 3'd4) begin
                group <= group + 3'd1;
                group_time <= 4'd0;
                group_running <= 1'b1;
                step <= step + 5'd1;
                issue <= 1'b1;
              end
            end
            if (divide_done) begin
              divide_busy <= 1'b0;
              divide_index <= divide_index + 2'd1;
              if (divide_index[0]) begin
                angle_start <= 1'b1;
                angle_index <= divide_index[1];
              end
              if (divide_index == 2'd3) begin
                group <= ORDER_GROUP;
                group_time <= 4'd0;
                group_running <= 1'b1;
                step <= 5'd16;
                issue <= 1'b1;
              end
            end

            // angles and order
            if (angle_done && angle_index)
              angles_known <= 1'b1;
            if (finish) begin
              state <= IDLE;
              done <= 1'b1;
              found <= 1'b1;
            end
          end
          default: state <= IDLE;
        endcase
      end

      if (state == IDLE) begin
        divide_index <= 2'd0;
        angle_index <= 1'b0;
        order_known <= 1'b0;
        angles_known <= 1'b0;
      end
    end
  end

  always @(posedge solver_clk) begin
    if (state == SOLVE && group == 3'd0 && group_ready)
      determinant <= {accumulator[12:0], 2'b00};
    if (divide_done) begin
      case (divide_index)
        2'd0:    gain_a_re <= divide_quotient;
        2'd1:    gain_a_im <= divide_quotient;
        2'd2:    gain_b_re <= divide_quotient;
        default: gain_b_im <= divide_quotient;
      endcase
    end else if (exchange) begin
      gain_a_re <= gain_b_re;
      gain_a_im <= gain_b_im;
      gain_b_re <= gain_a_re;
      gain_b_im <= gain_a_im;
    end
    if (angle_done) begin
      if (angle_index)
        angle_b_value <= angle_value;
      else
        angle_a_value <= angle_value;
    end else if (exchange) begin
      angle_a_value <= angle_b_value;
      angle_b_value <= angle_a_value;
    end
  end

  assign angle_a = angle_a_value;
  assign angle_b = angle_b_value;

  // GAIN SHIFT
  // The order group leaves |gA|^2 - |gB|^2 in the accumulator until the
  // next solve. Lane B's shift counts the k of 1 to 3 for which the larger
  // size is at least 2^(2k-1) times the smaller.
  wire [23:0] size_b        = size_a - accumulator[23:0];
  wire [23:0] size_stronger = b_stronger ? size_b : size_a;
  wire [23:0] size_weaker   = b_stronger ? size_a : size_b;
  wire        shift_one     = {1'b0, size_stronger} >= {size_weaker, 1'b0};
  wire        shift_two     = {3'b000, size_stronger} >= {size_weaker, 3'b000};
  wire        shift_three   = {5'b00000, size_stronger} >= {size_weaker, 5'b00000};

  always @(posedge solver_clk) begin
    if (finish)
      gain_shift <= {shift_two, shift_one ^ shift_two ^ shift_three};
  end

  // GAIN PASS RESULTS
  // Each half has Raa = 32, so its gain in Q.4 is (ca + 1) >> 1. A half sums 16
  // terms of -256 to 256, so the gain reaches 2048 only when every term is 256, and
  // that one value is held to 2047.

  wire [12:0] half_0_re = ca_re[13:1] + {12'd0, ca_re[0]};
  wire [12:0] half_0_im = ca_im[13:1] + {12'd0, ca_im[0]};
  wire [12:0] half_1_re = cb_re[13:1] + {12'd0, cb_re[0]};
  wire [12:0] half_1_im = cb_im[13:1] + {12'd0, cb_im[0]};

  assign pattern_symbols_a = symbols_a;
  assign pattern_symbols_b = symbols_b;
  assign half_gain_0_re = (half_0_re[12:11] == 2'b01) ? 12'h7ff : half_0_re[11:0];
  assign half_gain_0_im = (half_0_im[12:11] == 2'b01) ? 12'h7ff : half_0_im[11:0];
  assign half_gain_1_re = (half_1_re[12:11] == 2'b01) ? 12'h7ff : half_1_re[11:0];
  assign half_gain_1_im = (half_1_im[12:11] == 2'b01) ? 12'h7ff : half_1_im[11:0];

  serial_divider u_divider (
    .clk         (solver_clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .abort       (abort),
    .numerator   ({accumulator[22:0], 1'b0}),
    .denominator (determinant),
    .done        (divide_done),
    .quotient    (divide_quotient)
  );

  cordic_angle u_cordic (
    .clk             (solver_clk),
    .rst_n           (rst_n),
    .start           (angle_start),
    .abort           (abort),
    .value_real      ({angle_index ? gain_b_re : gain_a_re, 2'b00}),
    .value_imaginary ({angle_index ? gain_b_im : gain_a_im, 2'b00}),
    .done            (angle_done),
    .angle           (angle_value)
  );

endmodule
