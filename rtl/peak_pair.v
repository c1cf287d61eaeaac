// Peak pairing: adaptive threshold and the two strongest separated peaks of the search.
module peak_pair (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,            // start of a search
  input  wire        floor_valid,
  input  wire [4:0]  floor_term,
  input  wire [7:0]  thr_rel,
  input  wire [10:0] thr_abs,
  input  wire        entry_valid,      // a non-empty lane peak, in candidate order
  input  wire [10:0] entry_magnitude,
  input  wire [7:0]  entry_offset,     // position - (NOM - 96)
  input  wire [6:0]  entry_pattern,
  output wire        pair_found,
  output reg  [7:0]  offset_a,
  output reg  [6:0]  pattern_a,
  output reg  [7:0]  offset_b,
  output reg  [6:0]  pattern_b
);

  localparam SUPPRESSION = 3;

  // THRESHOLD
  // Each floor term is scaled by THR_REL before it is summed. The sum of the products
  // equals floor * THR_REL exactly, so no multiplier is needed after the last sample.

  reg        product_valid;
  reg [12:0] product;
  reg [19:0] floor_scaled;
  reg [11:0] threshold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= floor_valid && !clear;
  end

  always @(posedge clk) begin
    product <= floor_term * thr_rel;
    if (clear)
      floor_scaled <= 20'd0;
    else if (product_valid)
      floor_scaled <= floor_scaled + {7'd0, product};
    if (floor_scaled[19:8] > {1'b0, thr_abs})
      threshold <= floor_scaled[19:8];
    else
      threshold <= {1'b0, thr_abs};
  end

  // ENTRY
  reg       entry_live;
  reg [10:0] magnitude;
  reg [7:0] offset;
  reg [6:0] pattern;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry_live <= 1'b0;
    else
      entry_live <= entry_valid && !clear;
  end

  always @(posedge clk) begin
    magnitude <= entry_magnitude;
    offset <= entry_offset;
    pattern <= entry_pattern;
  end

  // PAIRING
  reg       first_valid;
  reg [10:0] first_magnitude;
  reg       second_valid;
  reg [10:0] second_magnitude;

  wire [8:0] first_distance;
  wire [8:0] second_distance;
  wire       near_first;
  wire       near_second;
  wire       accepted;
  wire       above_first;
  wire       above_second;

  assign first_distance = {1'b0, offset} - {1'b0, offset_a};
  assign second_distance = {1'b0, offset} - {1'b0, offset_b};
  assign near_first = (pattern == pattern_a) && ($signed(first_distance) <= SUPPRESSION) && ($signed(first_distance) >= -SUPPRESSION);
  assign near_second = (pattern == pattern_b) && ($signed(second_distance) <= SUPPRESSION) && ($signed(second_distance) >= -SUPPRESSION);
  assign accepted = entry_live && ({1'b0, magnitude} > threshold);
  assign above_first = !first_valid || (magnitude > first_magnitude);
  assign above_second = !second_valid || (magnitude > second_magnitude);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (clear) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (accepted) begin
      if (above_first) begin
        first_valid <= 1'b1;
        if (first_valid && near_first)
          second_valid <= second_valid && !near_second;
        else
          second_valid <= first_valid;
      end else if (!near_first && above_second) begin
        second_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (accepted) begin
      if (above_first) begin
        first_magnitude <= magnitude;
        offset_a <= offset;
        pattern_a <= pattern;
        if (!(first_valid && near_first)) begin
          second_magnitude <= first_magnitude;
          offset_b <= offset_a;
          pattern_b <= pattern_a;
        end
      end else if (!near_first && above_second) begin
        second_magnitude <= magnitude;
        offset_b <= offset;
        pattern_b <= pattern;
      end
    end
  end

  assign pair_found = first_valid && second_valid;

endmodule
