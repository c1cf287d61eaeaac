// Peak pairing: adaptive threshold, the two strongest separated peaks of each search stage, and the choice of the second burst.
module peak_pair (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,            // start of a search
  input  wire        hold,             // end of the first stage: keep P1 and F2, start the second
  input  wire        floor_valid,
  input  wire [4:0]  floor_term,
  input  wire [7:0]  thr_rel,
  input  wire [10:0] thr_abs,
  input  wire        entry_valid,      // a non-empty lane peak, in candidate order
  input  wire [10:0] entry_magnitude,
  input  wire [7:0]  entry_offset,     // position - (NOM - 96)
  input  wire [6:0]  entry_pattern,
  input  wire [11:0] confirmation,     // C of F2 on the residual
  output wire        first_found,      // P1 of the first stage
  output wire        f2_found,
  output wire [7:0]  f2_held_offset,   // F2.t - (NOM - 96)
  output wire [6:0]  f2_held_pattern,
  output wire        pair_found,       // P1 and the chosen P2
  output wire [7:0]  offset_a,
  output wire [6:0]  pattern_a,
  output wire [7:0]  offset_b,
  output wire [6:0]  pattern_b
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
      product_valid <= floor_valid && !clear && !hold;
  end

  always @(posedge clk) begin
    product <= floor_term * thr_rel;
    if (clear || hold)
      floor_scaled <= 20'd0;
    else if (product_valid)
      floor_scaled <= floor_scaled + {7'd0, product};
    if (floor_scaled[19:8] > {1'b0, thr_abs})
      threshold <= floor_scaled[19:8];
    else
      threshold <= {1'b0, thr_abs};
  end

  // ENTRY
  reg        entry_live;
  reg [10:0] magnitude;
  reg [7:0]  offset;
  reg [6:0]  pattern;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry_live <= 1'b0;
    else
      entry_live <= entry_valid && !clear && !hold;
  end

  always @(posedge clk) begin
    magnitude <= entry_magnitude;
    offset <= entry_offset;
    pattern <= entry_pattern;
  end

  // PAIRING
  // The same registers give P1 and F2 in the first stage and R2 and R3 in the second.

  reg        first_valid;
  reg [10:0] first_magnitude;
  reg [7:0]  first_offset;
  reg [6:0]  first_pattern;
  reg        second_valid;
  reg [10:0] second_magnitude;
  reg [7:0]  second_offset;
  reg [6:0]  second_pattern;

  // P1 and F2 held through the second stage
  reg        residual_stage;
  reg        p1_valid;
  reg [10:0] p1_magnitude;
  reg [7:0]  p1_offset;
  reg [6:0]  p1_pattern;
  reg        f2_valid;
  reg [10:0] f2_magnitude;
  reg [7:0]  f2_offset;
  reg [6:0]  f2_pattern;

  wire [8:0] first_distance = {1'b0, offset} - {1'b0, first_offset};
  wire [8:0] second_distance = {1'b0, offset} - {1'b0, second_offset};
  wire [8:0] p1_distance = {1'b0, offset} - {1'b0, p1_offset};
  wire       near_first = (pattern == first_pattern) && ($signed(first_distance) <= SUPPRESSION) && ($signed(first_distance) >= -SUPPRESSION);
  wire       near_second = (pattern == second_pattern) && ($signed(second_distance) <= SUPPRESSION) && ($signed(second_distance) >= -SUPPRESSION);
  wire       near_p1 = (pattern == p1_pattern) && ($signed(p1_distance) <= SUPPRESSION) && ($signed(p1_distance) >= -SUPPRESSION);
  wire       accepted = entry_live && ({1'b0, magnitude} > threshold) && !(residual_stage && near_p1);
  wire       above_first = !first_valid || (magnitude > first_magnitude);
  wire       above_second = !second_valid || (magnitude > second_magnitude);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      residual_stage <= 1'b0;
      p1_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else if (clear) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      residual_stage <= 1'b0;
      p1_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else if (hold) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      residual_stage <= 1'b1;
      p1_valid <= first_valid;
      f2_valid <= second_valid;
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
    if (hold) begin
      p1_magnitude <= first_magnitude;
      p1_offset <= first_offset;
      p1_pattern <= first_pattern;
      f2_magnitude <= second_magnitude;
      f2_offset <= second_offset;
      f2_pattern <= second_pattern;
    end
    if (accepted) begin
      if (above_first) begin
        first_magnitude <= magnitude;
        first_offset <= offset;
        first_pattern <= pattern;
        if (!(first_valid && near_first)) begin
          second_magnitude <= first_magnitude;
          second_offset <= first_offset;
          second_pattern <= first_pattern;
        end
      end else if (!near_first && above_second) begin
        second_magnitude <= magnitude;
        second_offset <= offset;
        second_pattern <= pattern;
      end
    end
  end

  // CHOICE OF P2
  // F2 stays when it is strong against P1, is confirmed on the residual or within 3/4
  // of P1, and the residual shows no distinct peak, or when R2 is F2 moved by a sample
  // or two. pair_found follows the pair registers at once, but P2's position and
  // pattern come from a register of the choice, so the LS load that reads them must
  // come a cycle later.

  wire        f2_strong = {f2_magnitude, 1'b0} >= {1'b0, p1_magnitude};
  wire        f2_close = {f2_magnitude, 2'b00} >= ({2'b00, p1_magnitude} + {1'b0, p1_magnitude, 1'b0});
  wire        f2_confirmed = ({confirmation, 1'b0} > {1'b0, threshold}) || f2_close;
  wire [10:0] residual_gap = first_magnitude - second_magnitude;
  wire [14:0] gap_scaled = {residual_gap, 4'd0};
  wire [14:0] r2_scaled = {2'd0, first_magnitude, 2'd0} + {4'd0, first_magnitude};
  wire        residual_flat = !first_valid || (second_valid && (gap_scaled < r2_scaled));
  wire [8:0]  agree_distance = {1'b0, first_offset} - {1'b0, f2_offset};
  wire        agree = first_valid && (first_pattern == f2_pattern)
                      && ($signed(agree_distance) <= SUPPRESSION) && ($signed(agree_distance) >= -SUPPRESSION);
  wire        keep_choice = f2_valid && ((f2_strong && f2_confirmed && residual_flat) || agree);
  reg         keep_f2;

  always @(posedge clk)
    keep_f2 <= keep_choice;

  assign first_found = first_valid;
  assign f2_found = f2_valid;
  assign f2_held_offset = f2_offset;
  assign f2_held_pattern = f2_pattern;
  assign pair_found = p1_valid && (keep_choice || first_valid);
  assign offset_a = p1_offset;
  assign pattern_a = p1_pattern;
  assign offset_b = keep_f2 ? f2_offset : first_offset;
  assign pattern_b = keep_f2 ? f2_pattern : first_pattern;

endmodule
