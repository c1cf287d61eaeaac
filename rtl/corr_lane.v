// Correlator lane: one candidate pattern against the shared line, keeping the two best peaks.
module corr_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         clock_enable,
  input  wire [159:0] tap_real,
  input  wire [159:0] tap_imaginary,
  input  wire         pattern_load,    // load_data holds the pattern of the next round
  input  wire [63:0]  load_data,
  input  wire         round_start,     // take the next pattern and empty both peaks
  input  wire         peak_update,     // magnitude holds position peak_offset
  input  wire [7:0]   peak_offset,
  input  wire         peak_first,      // first position of the round
  input  wire         peak_last,       // last position of the round
  output reg          best_valid,
  output wire [10:0]  best_magnitude,
  output reg  [7:0]   best_offset,
  output reg          second_valid,
  output wire [10:0]  second_magnitude,
  output reg  [7:0]   second_offset
);

  // The lane sums U = (Re C + Im C) / 2 and V = (Re C - Im C) / 2 instead of Re C and
  // Im C, because every term of U and V is +-I or +-Q of one symbol, and
  // |Re C| + |Im C| = 2 max(|U|, |V|).

  localparam SUPPRESSION = 3;

  wire lane_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  // PATTERN
  // Symbol m of the pattern is pattern[2m+1:2m]. Inverting a term instead of negating
  // it loses one per inverted term, so the count of inverted terms is added back at
  // the end of the tree.

  reg [63:0] pattern_next;
  reg [63:0] pattern;
  reg [5:0]  u_inversions;
  reg [5:0]  v_inversions;

  wire [31:0] u_negative;
  wire [31:0] v_negative;

  genvar m;
  generate
    for (m = 0; m < 32; m = m + 1) begin : symbol
      assign u_negative[m] = pattern_next[2*m];
      assign v_negative[m] = pattern_next[2*m+1];
    end
  endgenerate

  function [5:0] count_ones;
    input [31:0] bits;
    integer k;
    begin
      count_ones = 6'd0;
      for (k = 0; k < 32; k = k + 1)
        count_ones = count_ones + {5'd0, bits[k]};
    end
  endfunction

  always @(posedge lane_clk) begin
    if (pattern_load)
      pattern_next <= load_data;
    if (round_start) begin
      pattern <= pattern_next;
      u_inversions <= count_ones(u_negative);
      v_inversions <= count_ones(v_negative);
    end
  end

  // TAP TERMS
  // Code 0 gives (U, V) terms (Q, I), code 1 (-I, Q), code 2 (I, -Q), code 3 (-Q, -I).

  wire [159:0] u_term;
  wire [159:0] v_term;

  generate
    for (m = 0; m < 32; m = m + 1) begin : term
      wire       swap = pattern[2*m] ^ pattern[2*m+1];
      wire [4:0] u_select = swap ? tap_real[5*m+4:5*m] : tap_imaginary[5*m+4:5*m];
      wire [4:0] v_select = swap ? tap_imaginary[5*m+4:5*m] : tap_real[5*m+4:5*m];
      assign u_term[5*m+4:5*m] = u_select ^ {5{pattern[2*m]}};
      assign v_term[5*m+4:5*m] = v_select ^ {5{pattern[2*m+1]}};
    end
  endgenerate

  // TREE STAGE 1
  // Two adder levels, 32 terms to 8 partial sums of each of U and V.

  wire [95:0] u_level1;
  wire [95:0] v_level1;
  wire [55:0] u_level2;
  wire [55:0] v_level2;
  reg  [55:0] u_stage1;
  reg  [55:0] v_stage1;

  generate
    for (m = 0; m < 16; m = m + 1) begin : level1
      assign u_level1[6*m+5:6*m] = {u_term[10*m+4], u_term[10*m+4:10*m]}
                                 + {u_term[10*m+9], u_term[10*m+9:10*m+5]};
      assign v_level1[6*m+5:6*m] = {v_term[10*m+4], v_term[10*m+4:10*m]}
                                 + {v_term[10*m+9], v_term[10*m+9:10*m+5]};
    end
    for (m = 0; m < 8; m = m + 1) begin : level2
      assign u_level2[7*m+6:7*m] = {u_level1[12*m+5], u_level1[12*m+5:12*m]}
                                 + {u_level1[12*m+11], u_level1[12*m+11:12*m+6]};
      assign v_level2[7*m+6:7*m] = {v_level1[12*m+5], v_level1[12*m+5:12*m]}
                                 + {v_level1[12*m+11], v_level1[12*m+11:12*m+6]};
    end
  endgenerate

  always @(posedge lane_clk) begin
    u_stage1 <= u_level2;
    v_stage1 <= v_level2;
  end

  // TREE STAGE 2
  // Three adder levels and the inversion count, 8 partial sums to U and V.

  wire [31:0] u_level3;
  wire [31:0] v_level3;
  wire [17:0] u_level4;
  wire [17:0] v_level4;
  wire [10:0] u_total;
  wire [10:0] v_total;
  reg  [10:0] u_sum;
  reg  [10:0] v_sum;

  generate
    for (m = 0; m < 4; m = m + 1) begin : level3
      assign u_level3[8*m+7:8*m] = {u_stage1[14*m+6], u_stage1[14*m+6:14*m]}
                                 + {u_stage1[14*m+13], u_stage1[14*m+13:14*m+7]};
      assign v_level3[8*m+7:8*m] = {v_stage1[14*m+6], v_stage1[14*m+6:14*m]}
                                 + {v_stage1[14*m+13], v_stage1[14*m+13:14*m+7]};
    end
    for (m = 0; m < 2; m = m + 1) begin : level4
      assign u_level4[9*m+8:9*m] = {u_level3[16*m+7], u_level3[16*m+7:16*m]}
                                 + {u_level3[16*m+15], u_level3[16*m+15:16*m+8]};
      assign v_level4[9*m+8:9*m] = {v_level3[16*m+7], v_level3[16*m+7:16*m]}
                                 + {v_level3[16*m+15], v_level3[16*m+15:16*m+8]};
    end
  endgenerate

  assign u_total = {{2{u_level4[8]}}, u_level4[8:0]}
                 + {{2{u_level4[17]}}, u_level4[17:9]}
                 + {5'd0, u_inversions};
  assign v_total = {{2{v_level4[8]}}, v_level4[8:0]}
                 + {{2{v_level4[17]}}, v_level4[17:9]}
                 + {5'd0, v_inversions};

  always @(posedge lane_clk) begin
    u_sum <= u_total;
    v_sum <= v_total;
  end

  // MAGNITUDE
  // The magnitude is even, so the lane keeps half of it, max(|U|, |V|) up to 512.

  wire [9:0] u_magnitude = u_sum[10] ? (10'd0 - u_sum[9:0]) : u_sum[9:0];
  wire [9:0] v_magnitude = v_sum[10] ? (10'd0 - v_sum[9:0]) : v_sum[9:0];
  reg  [9:0] magnitude;
  reg  [9:0] magnitude_before;
  reg  [9:0] best_half;
  reg  [9:0] second_half;

  always @(posedge lane_clk) begin
    magnitude <= (u_magnitude > v_magnitude) ? u_magnitude : v_magnitude;
    magnitude_before <= magnitude;
  end

  assign best_magnitude = {best_half, 1'b0};
  assign second_magnitude = {second_half, 1'b0};

  // LOCAL MAXIMUM
  // Positions arrive on consecutive cycles, so magnitude_before holds the
  // position before, and u_sum and v_sum already hold the position after.
  // At either end of the positions searched the missing neighbour is not compared.

  wire not_below_before = peak_first || (magnitude >= magnitude_before);
  wire not_below_after = peak_last || ((magnitude >= u_magnitude) && (magnitude >= v_magnitude));
  wire local_peak = not_below_before && not_below_after;

  // TWO BEST PEAKS
  // Positions arrive in increasing order, so the distance to the best peak is never negative.

  wire [7:0] best_distance = peak_offset - best_offset;
  wire       near_best = (best_distance <= SUPPRESSION);
  wire       above_best = local_peak && (!best_valid || (magnitude > best_half));
  wire       above_second = local_peak && (!second_valid || (magnitude > second_half));

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (round_start) begin
      best_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (peak_update) begin
      if (above_best) begin
        best_valid <= 1'b1;
        if (!near_best)
          second_valid <= best_valid;
      end else if (!near_best && above_second) begin
        second_valid <= 1'b1;
      end
    end
  end

  always @(posedge lane_clk) begin
    if (peak_update) begin
      if (above_best) begin
        best_half <= magnitude;
        best_offset <= peak_offset;
        if (!near_best) begin
          second_half <= best_half;
          second_offset <= best_offset;
        end
      end else if (!near_best && above_second) begin
        second_half <= magnitude;
        second_offset <= peak_offset;
      end
    end
  end

endmodule
