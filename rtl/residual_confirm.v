// Confirmation of F2: its own pattern correlated with the residual at F2's position alone.
module residual_confirm (
  input  wire        clk,
  input  wire        clear,            // start of the residual pass
  input  wire        sample_valid,
  input  wire [7:0]  sample,           // {Q, I} of the residual, r4
  input  wire [7:0]  sample_offset,    // sample - (NOM - 96)
  input  wire [7:0]  start_offset,     // F2.t - (NOM - 96)
  input  wire [63:0] symbols,          // F2's pattern, symbol m in bits [2m+1:2m]
  output reg  [11:0] confirmation      // |Re C| + |Im C|
);

  // TERMS
  // Summing conj(p[m]) v over both samples of each symbol equals the correlation of
  // section Correlation, which sums the two samples first.

  wire [8:0] distance = {1'b0, sample_offset} - {1'b0, start_offset};
  wire       in_window = sample_valid && (distance[8:6] == 3'd0);
  wire [4:0] symbol_index = distance[5:1];
  wire       unused_parity = distance[0];       // both samples of a symbol take its code
  wire [1:0] code = symbols[{symbol_index, 1'b0} +: 2];
  wire [5:0] v_re = {{2{sample[3]}}, sample[3:0]};
  wire [5:0] v_im = {{2{sample[7]}}, sample[7:4]};
  wire [5:0] v_re_negated = 6'd0 - v_re;
  wire [5:0] v_im_negated = 6'd0 - v_im;
  wire [5:0] term_re = (code[0] ? v_re_negated : v_re) + (code[1] ? v_im_negated : v_im);
  wire [5:0] term_im = (code[0] ? v_im_negated : v_im) + (code[1] ? v_re : v_re_negated);

  // ACCUMULATORS
  reg  [11:0] sum_re;
  reg  [11:0] sum_im;

  wire [11:0] magnitude_re = sum_re[11] ? (12'd0 - sum_re) : sum_re;
  wire [11:0] magnitude_im = sum_im[11] ? (12'd0 - sum_im) : sum_im;

  always @(posedge clk) begin
    if (clear) begin
      sum_re <= 12'd0;
      sum_im <= 12'd0;
    end else if (in_window) begin
      sum_re <= sum_re + {{6{term_re[5]}}, term_re};
      sum_im <= sum_im + {{6{term_im[5]}}, term_im};
    end
    confirmation <= magnitude_re + magnitude_im;
  end

endmodule
