// One-cycle phase loop of a cancellation lane.
module phase_loop (
  input  wire        clk,
  input  wire        load,
  input  wire        restart,           // the load clears the integral, else keeps it
  input  wire [11:0] angle,
  input  wire [2:0]  kp,
  input  wire [2:0]  ki,
  input  wire [16:0] value_re,          // wr (w << KP, zero when no symbol)
  input  wire [16:0] value_im,          // wi
  input  wire [16:0] value_sum,         // wr + wi
  input  wire [16:0] value_diff,        // wr - wi
  input  wire [16:0] value_re2_sum,     // 2 wr + wi
  input  wire [16:0] value_re2_diff,    // 2 wr - wi
  input  wire [16:0] value_im2_sum,     // wr + 2 wi
  input  wire [16:0] value_im2_diff,    // wr - 2 wi
  input  wire [16:0] value_re3_sum,     // 3 wr + wi
  input  wire [16:0] value_re3_diff,    // 3 wr - wi
  input  wire [16:0] value_im3_sum,     // wr + 3 wi
  input  wire [16:0] value_im3_diff,    // 3 wi - wr
  input  wire [16:0] value_re_neg,      // -wr
  input  wire [16:0] value_diff_neg,    // wi - wr
  input  wire [16:0] copy_re_n,         // ~wr, for the trees of u and v
  input  wire [16:0] copy_im_n,         // ~wi
  input  wire [16:0] copy_sum_n,        // ~(wr + wi)
  input  wire [16:0] copy_re_neg_n,     // ~(-wr)
  input  wire [16:0] copy_sum_neg_n,    // ~(-(wr + wi))
  input  wire [16:0] copy_diff_neg_n,   // ~(wi - wr)
  output wire [11:0] phase              // acc >> 12
);

  // LOOP REGISTERS
  // The table is read for the next phase at the end of each cycle, so a
  // cycle starts from registered selects of the partial products. The
  // error is resolved, shifted back by KP and added to the integral a cycle
  // late, from registers, so that none of it adds to the one-cycle path.
  reg  [38:0] phase_acc_select_re;      // rows 0 to 2 of zr and u
  reg  [38:0] phase_acc_select_im;      // rows 0 to 2 of zi and v
  reg  [38:0] phase_acc_select_u_n;     // ~rows 0 to 2 of u
  reg  [38:0] phase_acc_select_v_n;     // ~rows 0 to 2 of v
  reg  [2:0]  phase_acc_select_top;     // top row of zr and zi
  reg  [2:0]  phase_acc_select_top_n;   // ~top row of u and v
  reg  [23:0] phase_acc;
  reg  [23:0] phase_integ;
  reg  [47:0] phase_error_pair;         // u or v of the last symbol
  reg         phase_error_negate;
  reg  [2:0]  phase_error_kp;           // KP of the last symbol

  // PARTIAL PRODUCT SELECTS
  // zr = sum over k of 4^k (a wr + b wi), with (a, b) taken from the radix-4
  // Booth digits (c, s) of C[i] and S[i]. Rows 0 to 2 pick one of twelve
  // sample multiples and a sign. The selects cover the table index only, and
  // the quadrant is applied to the decision.
  function integer booth_digit;
    input [5:0] value;
    input integer position;
    reg   [8:0] bits;
    begin
      bits        = {2'b00, value, 1'b0};
      booth_digit = {31'd0, bits[2*position]} + {31'd0, bits[2*position+1]} - 2 * {31'd0, bits[2*position+2]};
    end
  endfunction

  function [12:0] row_select;
    input integer a;
    input integer b;
    reg   negative;
    integer pa;
    integer pb;
    begin
      negative = (a < 0) || (a == 0 && b < 0);
      pa = negative ? -a : a;
      pb = negative ? -b : b;
      row_select = {negative,
                    pa == 2 && pb == -2, pa == 2 && pb == 2,
                    pa == 2 && pb == -1, pa == 2 && pb == 1,
                    pa == 1 && pb == -2, pa == 1 && pb == 2,
                    pa == 1 && pb == -1, pa == 1 && pb == 1,
                    pa == 0 && pb == 2, pa == 0 && pb == 1,
                    pa == 2 && pb == 0, pa == 1 && pb == 0};
    end
  endfunction

  // Coefficients of wr and wi for turns of 0 to 3 quarters are (c, s),
  // (-s, c), (-c, -s) and (s, -c). Those of zi are the ones of zr turned once.
  function [38:0] phase_select;
    input [11:0] entry;
    input [1:0]  quadrant;
    integer k;
    integer c;
    integer s;
    integer a;
    integer b;
    begin
      phase_select = 39'd0;
      for (k = 0; k < 3; k = k + 1) begin
        c = booth_digit(entry[11:6], k);
        s = booth_digit(entry[5:0], k);
        case (quadrant)
          2'd0: begin a = c;  b = s;  end
          2'd1: begin a = -s; b = c;  end
          2'd2: begin a = -c; b = -s; end
          default: begin a = s; b = -c; end
        endcase
        phase_select[13*k +: 13] = row_select(a, b);
      end
    end
  endfunction

  // The top row's digits are bit 5 of C[i] and S[i], never negative, so the
  // row adds c wr + s wi to zr and c wi - s wr to zi. One set of three
  // selects (c alone, s alone, both) serves the trees of zr and zi.
  function [2:0] top_select;
    input [11:0] entry;
    integer c;
    integer s;
    begin
      c = booth_digit(entry[11:6], 3);
      s = booth_digit(entry[5:0], 3);
      top_select = {c == 1 && s == 1, c == 0 && s == 1, c == 1 && s == 0};
    end
  endfunction

  // SAMPLE MULTIPLES
  // The trees of zr and zi take multiples of (wr, wi). The trees of
  // u = zr + zi and v = zi - zr take the same selects on multiples of
  // p = wr + wi and q = wi - wr, because u and v are the derotation of
  // (p, q).
  function [23:0] widen;
    input [16:0] value;
    begin
      widen = {{7{value[16]}}, value};
    end
  endfunction

  wire [23:0] w_re       = widen(value_re);
  wire [23:0] w_im       = widen(value_im);
  wire [23:0] w_sum      = widen(value_sum);
  wire [23:0] w_diff     = widen(value_diff);
  wire [23:0] w_re2_sum  = widen(value_re2_sum);
  wire [23:0] w_re2_diff = widen(value_re2_diff);
  wire [23:0] w_im2_sum  = widen(value_im2_sum);
  wire [23:0] w_im2_diff = widen(value_im2_diff);
  wire [23:0] w_re_neg   = widen(value_re_neg);
  wire [23:0] w_diff_neg = widen(value_diff_neg);

  wire [287:0] multiples_w = {{w_diff[22:0], 1'b0}, {w_sum[22:0], 1'b0}, w_re2_diff, w_re2_sum,
                              w_im2_diff, w_im2_sum, w_diff, w_sum,
                              {w_im[22:0], 1'b0}, w_im, {w_re[22:0], 1'b0}, w_re};
  wire [71:0]  top_zr      = {w_sum, w_im, w_re};
  wire [71:0]  top_zi      = {w_diff_neg, w_re_neg, w_im};

  // The trees of u and v take their own copies of the multiples that both
  // pairs of trees use, and of the selects. The copies are registered
  // inverted, so that synthesis keeps them apart, and each register then
  // drives half the rows.
  wire [23:0] c_re       = widen(~copy_re_n);
  wire [23:0] c_im       = widen(~copy_im_n);
  wire [23:0] c_sum      = widen(~copy_sum_n);
  wire [23:0] c_re_neg   = widen(~copy_re_neg_n);
  wire [23:0] c_sum_neg  = widen(~copy_sum_neg_n);
  wire [23:0] c_diff_neg = widen(~copy_diff_neg_n);

  wire [23:0] p_re2_sum  = widen(value_im3_sum);
  wire [23:0] p_re2_diff = widen(value_re3_sum);
  wire [23:0] p_im2_sum  = widen(value_im3_diff);
  wire [23:0] p_im2_diff = widen(value_re3_diff);
  wire [23:0] p_sum      = {c_im[22:0], 1'b0};
  wire [23:0] p_diff     = {c_re[22:0], 1'b0};
  wire [23:0] p_diff_neg = {c_re_neg[22:0], 1'b0};

  wire [287:0] multiples_p = {{p_diff[22:0], 1'b0}, {p_sum[22:0], 1'b0}, p_re2_diff, p_re2_sum,
                              p_im2_diff, p_im2_sum, p_diff, p_sum,
                              {c_diff_neg[22:0], 1'b0}, c_diff_neg, {c_sum[22:0], 1'b0}, c_sum};
  wire [71:0]  top_u       = {p_sum, c_diff_neg, c_sum};
  wire [71:0]  top_v       = {p_diff_neg, c_sum_neg, c_diff_neg};

  // PARTIAL PRODUCTS AND CARRY-SAVE TREES
  function [23:0] row_product;
    input [12:0]  select;
    input [287:0] multiples;
    integer m;
    begin
      row_product = 24'd0;
      for (m = 0; m < 12; m = m + 1)
        row_product = row_product | ({24{select[m]}} & multiples[24*m +: 24]);
      row_product = row_product ^ {24{select[12]}};
    end
  endfunction

  function [23:0] top_product;
    input [2:0]  select;
    input [71:0] multiples;
    integer m;
    begin
      top_product = 24'd0;
      for (m = 0; m < 3; m = m + 1)
        top_product = top_product | ({24{select[m]}} & multiples[24*m +: 24]);
    end
  endfunction

  // A 4:2 compressor from two 3:2 rows. The +1 of a negated row sits in the
  // next row's empty low bits.
  function [47:0] compress;
    input [23:0] a;
    input [23:0] b;
    input [23:0] c;
    input [23:0] d;
    reg   [23:0] sum1;
    reg   [23:0] carry1;
    reg   [23:0] sum2;
    reg   [23:0] carry2;
    begin
      sum1     = a ^ b ^ c;
      carry1   = {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), 1'b0};
      sum2     = sum1 ^ carry1 ^ d;
      carry2   = {(sum1[22:0] & carry1[22:0]) | (sum1[22:0] & d[22:0]) | (carry1[22:0] & d[22:0]), 1'b0};
      compress = {carry2, sum2};
    end
  endfunction

  function [47:0] product_tree;
    input [38:0]  select;
    input [2:0]   select_top;
    input [287:0] multiples;
    input [71:0]  multiples_top;
    reg   [23:0]  row0;
    reg   [23:0]  row1;
    reg   [23:0]  row2;
    reg   [23:0]  row3;
    begin
      row0 = row_product(select[12:0], multiples);
      row1 = row_product(select[25:13], multiples);
      row2 = row_product(select[38:26], multiples);
      row3 = top_product(select_top, multiples_top);
      product_tree = compress(row0,
                              {row1[21:0], 1'b0, select[12]},
                              {row2[19:0], 1'b0, select[25], 2'b00},
                              {row3[17:0], 1'b0, select[38], 4'd0});
    end
  endfunction

  wire [47:0] zr_pair = product_tree(phase_acc_select_re, phase_acc_select_top, multiples_w, top_zr);
  wire [47:0] zi_pair = product_tree(phase_acc_select_im, phase_acc_select_top, multiples_w, top_zi);
  wire [47:0] u_pair  = product_tree(~phase_acc_select_u_n, ~phase_acc_select_top_n, multiples_p, top_u);
  wire [47:0] v_pair  = product_tree(~phase_acc_select_v_n, ~phase_acc_select_top_n, multiples_p, top_v);

  // SIGN AND ZERO OF THE UNTURNED PRODUCT
  // |zr| and |zi| stay below 2^21, so the carry into bit 21 gives the sign,
  // and a + b = 0 mod 2^22 holds exactly when a ^ b equals (a | b) << 1.
  function carry_out;
    input [20:0] a;
    input [20:0] b;
    reg   [31:0] generate_bits;
    reg   [31:0] propagate_bits;
    integer level;
    integer j;
    begin
      generate_bits  = {11'd0, a & b};
      propagate_bits = {{11{1'b1}}, a ^ b};
      for (level = 0; level < 5; level = level + 1) begin
        for (j = 0; j < (16 >> level); j = j + 1) begin
          generate_bits[j]  = generate_bits[2*j+1] | (propagate_bits[2*j+1] & generate_bits[2*j]);
          propagate_bits[j] = propagate_bits[2*j+1] & propagate_bits[2*j];
        end
      end
      carry_out = generate_bits[0];
    end
  endfunction

  function is_zero;
    input [21:0] a;
    input [21:0] b;
    begin
      is_zero = (a ^ b) == {a[20:0] | b[20:0], 1'b0};
    end
  endfunction

  wire zr_negative = zr_pair[21] ^ zr_pair[45] ^ carry_out(zr_pair[20:0], zr_pair[44:24]);
  wire zi_negative = zi_pair[21] ^ zi_pair[45] ^ carry_out(zi_pair[20:0], zi_pair[44:24]);
  wire zr_positive = !zr_negative && !is_zero(zr_pair[21:0], zr_pair[45:24]);
  wire zi_positive = !zi_negative && !is_zero(zi_pair[21:0], zi_pair[45:24]);

  // DECISION
  // The product turned by the quadrant is (zr, zi), (zi, -zr), (-zr, -zi)
  // or (-zi, zr) for quadrants 0 to 3. A turned zero component still slices to +1, so the
  // signs are taken from the negative and positive flags.
  reg turned_re_negative;
  reg turned_im_negative;

  wire [1:0] phase_acc_quadrant = phase_acc[23:22];

  always @(*) begin
    case (phase_acc_quadrant)
      2'd0: begin
        turned_re_negative = zr_negative;
        turned_im_negative = zi_negative;
      end
      2'd1: begin
        turned_re_negative = zi_negative;
        turned_im_negative = zr_positive;
      end
      2'd2: begin
        turned_re_negative = zr_positive;
        turned_im_negative = zi_positive;
      end
      default: begin
        turned_re_negative = zi_positive;
        turned_im_negative = zr_negative;
      end
    endcase
  end

  // The error is turned zi - zr, zi + zr, -(zi + zr) or -(zi - zr) for the
  // decisions (+, +), (+, -), (-, +) and (-, -), which is one of v, u, -u
  // and -v of the unturned product.
  reg [3:0] error_pick;                 // v, u, -u, -v

  always @(*) begin
    case ({phase_acc_quadrant, turned_im_negative, turned_re_negative})
      4'b0000: error_pick = 4'b0001;
      4'b0010: error_pick = 4'b0010;
      4'b0001: error_pick = 4'b0100;
      4'b0011: error_pick = 4'b1000;
      4'b0100: error_pick = 4'b0100;
      4'b0110: error_pick = 4'b0001;
      4'b0101: error_pick = 4'b1000;
      4'b0111: error_pick = 4'b0010;
      4'b1000: error_pick = 4'b1000;
      4'b1010: error_pick = 4'b0100;
      4'b1001: error_pick = 4'b0010;
      4'b1011: error_pick = 4'b0001;
      4'b1100: error_pick = 4'b0010;
      4'b1110: error_pick = 4'b1000;
      4'b1101: error_pick = 4'b0001;
      default: error_pick = 4'b0100;
    endcase
  end

  // ACC CANDIDATES
  // Candidates 0 to 3 add v, u, -u and -v to the base. A negative error is
  // added as base - x = ~(~base + x). The table index is taken with a carry
  // select at bit 16: the six index bits are summed for both carries while
  // the low sixteen bits form theirs, and both tables are read, so the carry
  // only picks between finished selects.
  function carry_out16;
    input [15:0] a;
    input [15:0] b;
    reg   [15:0] generate_bits;
    reg   [15:0] propagate_bits;
    integer level;
    integer j;
    begin
      generate_bits  = a & b;
      propagate_bits = a ^ b;
      for (level = 0; level < 4; level = level + 1) begin
        for (j = 0; j < (8 >> level); j = j + 1) begin
          generate_bits[j]  = generate_bits[2*j+1] | (propagate_bits[2*j+1] & generate_bits[2*j]);
          propagate_bits[j] = propagate_bits[2*j+1] & propagate_bits[2*j];
        end
      end
      carry_out16 = generate_bits[0];
    end
  endfunction

  function [23:0] fast_add;
    input [23:0] a;
    input [23:0] b;
    reg   [23:0] generate_bits;
    reg   [23:0] propagate_bits;
    integer span;
    integer j;
    begin
      generate_bits  = a & b;
      propagate_bits = a ^ b;
      for (span = 1; span < 24; span = span * 2) begin
        for (j = 23; j >= span; j = j - 1) begin
          generate_bits[j]  = generate_bits[j] | (propagate_bits[j] & generate_bits[j-span]);
          propagate_bits[j] = propagate_bits[j] & propagate_bits[j-span];
        end
      end
      fast_add = a ^ b ^ {generate_bits[22:0], 1'b0};
    end
  endfunction

  // The base adds the integral term to the last accumulator while the
  // product trees settle.
  wire [23:0] integ_shift = {{8{phase_integ[23]}}, phase_integ[23:8]};
  wire [23:0] acc_base    = load ? {angle, 12'd0} : fast_add(phase_acc, integ_shift);
  wire [191:0] error_pairs = {v_pair, u_pair, u_pair, v_pair};

  wire [95:0]  candidate_acc;
  wire [3:0]   candidate_carry;
  wire [323:0] candidate_select_low;    // carry 0 into bit 16
  wire [323:0] candidate_select_high;   // carry 1 into bit 16

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_candidate
      wire        negative = k >= 2;
      wire [47:0] pair     = error_pairs[48*k +: 48];
      wire [23:0] base     = negative ? ~acc_base : acc_base;
      wire [23:0] sum      = base ^ pair[23:0] ^ pair[47:24];
      wire [23:0] carry    = {(base[22:0] & pair[22:0]) | (base[22:0] & pair[46:24]) | (pair[22:0] & pair[46:24]), 1'b0};
      wire [23:0] total    = fast_add(sum, carry);
      wire [5:0]  upper_low  = sum[21:16] + carry[21:16];
      wire [5:0]  upper_high = sum[21:16] + carry[21:16] + 6'd1;
      wire [5:0]  index_low  = negative ? ~upper_low : upper_low;
      wire [5:0]  index_high = negative ? ~upper_high : upper_high;
      wire [11:0] entry_low;
      wire [11:0] entry_high;

      phase_table u_table_low (
        .index     (index_low),
        .cos_value (entry_low[11:6]),
        .sin_value (entry_low[5:0])
      );

      phase_table u_table_high (
        .index     (index_high),
        .cos_value (entry_high[11:6]),
        .sin_value (entry_high[5:0])
      );

      assign candidate_acc[24*k +: 24]          = negative ? ~total : total;
      assign candidate_carry[k]                 = carry_out16(sum[15:0], carry[15:0]);
      assign candidate_select_low[81*k +: 81]   = {top_select(entry_low), phase_select(entry_low, 2'd1), phase_select(entry_low, 2'd0)};
      assign candidate_select_high[81*k +: 81]  = {top_select(entry_high), phase_select(entry_high, 2'd1), phase_select(entry_high, 2'd0)};
    end
  endgenerate

  // DECISION SELECT
  wire [3:0] pick_low  = error_pick & ~candidate_carry;
  wire [3:0] pick_high = error_pick & candidate_carry;

  reg [23:0] acc_next;
  reg [80:0] select_next;
  integer m;

  always @(*) begin
    acc_next    = 24'd0;
    select_next = 81'd0;
    for (m = 0; m < 4; m = m + 1) begin
      acc_next    = acc_next | ({24{error_pick[m]}} & candidate_acc[24*m +: 24]);
      select_next = select_next | ({81{pick_low[m]}} & candidate_select_low[81*m +: 81])
                                | ({81{pick_high[m]}} & candidate_select_high[81*m +: 81]);
    end
  end

  wire [38:0] select_re  = select_next[38:0];
  wire [38:0] select_im  = select_next[77:39];
  wire [2:0]  select_top = select_next[80:78];

  // INTEGRAL PATH
  // The decision picks the error's carry-save pair and its sign. The pair is
  // resolved in the next cycle, with -x = ~(x - 1), and e << KP, which stays
  // below 2^21, is shifted back by its own KP.
  function [21:0] resolve;
    input [47:0] pair;
    input        negate;
    reg   [23:0] sum;
    reg   [23:0] carry;
    reg   [23:0] total;
    begin
      sum     = pair[23:0] ^ pair[47:24] ^ {24{negate}};
      carry   = {(pair[22:0] & pair[46:24]) | ({23{negate}} & (pair[22:0] | pair[46:24])), 1'b0};
      total   = fast_add(sum, carry) ^ {24{negate}};
      resolve = total[21:0];
    end
  endfunction

  wire [47:0] error_pair   = error_pick[0] | error_pick[3] ? v_pair : u_pair;
  wire        error_negate = error_pick[2] | error_pick[3];
  wire [21:0] error_scaled = resolve(phase_error_pair, phase_error_negate);
  wire [21:0] error_prev   = $signed(error_scaled) >>> phase_error_kp;
  wire [23:0] integ_step   = {{8{error_prev[15]}}, error_prev[15:0]} << ki;
  wire [23:0] integ_kept   = restart ? 24'd0 : phase_integ;
  wire [23:0] integ_sum    = fast_add(phase_integ, integ_step);

  // The integral saturates rather than wrapping, because a later pass starts
  // from it near the top of the offset range.
  wire        integ_over   = phase_integ[23] == integ_step[23] && integ_sum[23] != phase_integ[23];
  wire [23:0] integ_limit  = {phase_integ[23], {23{!phase_integ[23]}}};
  wire [23:0] integ_next   = load ? integ_kept : integ_over ? integ_limit : integ_sum;

  always @(posedge clk) begin
    phase_acc_select_re <= select_re;
    phase_acc_select_im <= select_im;
    phase_acc_select_top <= select_top;
    phase_acc_select_u_n <= ~select_re;
    phase_acc_select_v_n <= ~select_im;
    phase_acc_select_top_n <= ~select_top;
    phase_acc           <= acc_next;
    phase_integ         <= integ_next;
    phase_error_pair    <= error_pair;
    phase_error_negate  <= error_negate;
    phase_error_kp      <= kp;
  end

  assign phase = phase_acc[23:12];

endmodule
