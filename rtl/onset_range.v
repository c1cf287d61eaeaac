// Onset of the residual burst and the positions of the residual rounds around it.
module onset_range (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       clear,            // start of the residual pass
  input  wire       term_valid,
  input  wire [4:0] floor_term,       // |I| + |Q| of the residual sample
  input  wire [7:0] term_offset,      // sample - (NOM - 96)
  output reg        found,            // an onset with lo <= hi
  output reg  [7:0] first_position,   // lo - (NOM - 96)
  output reg  [7:0] last_position     // hi - (NOM - 96)
);

  localparam ONSET_LENGTH = 8;
  localparam [6:0] ONSET_LEVEL = 7'd8;
  localparam [7:0] RANGE_BEFORE = 8'd16;
  localparam [7:0] RANGE_AFTER = 8'd32;
  localparam [7:0] LAST_POSITION = 8'd192;
  localparam [7:0] LAST_SAMPLE = 8'd255;

  // WINDOW SUM
  // Terms are clamped to the level before they are summed, which leaves the
  // comparison with the level unchanged and keeps the history at four bits a term.

  wire [3:0] term_clamped = (floor_term > {1'b0, ONSET_LEVEL[3:0]}) ? ONSET_LEVEL[3:0] : floor_term[3:0];
  reg        decided;               // an onset was found, or none can follow
  reg  [4*ONSET_LENGTH-1:0] history;
  reg  [6:0] total;
  wire [6:0] total_next = total + {3'd0, term_clamped} - {3'd0, history[4*ONSET_LENGTH-1 -: 4]};
  wire       window_full = (term_offset >= ONSET_LENGTH - 1);
  wire       hit = term_valid && window_full && (total_next >= ONSET_LEVEL);

  // RANGE
  // The onset t is the first sample of the window that reaches the level.
  wire [7:0] onset = term_offset - (ONSET_LENGTH - 1);
  wire [8:0] range_end = {1'b0, onset} + {1'b0, RANGE_AFTER};
  wire [7:0] low = (onset < RANGE_BEFORE) ? 8'd0 : onset - RANGE_BEFORE;
  wire [7:0] high = (range_end > {1'b0, LAST_POSITION}) ? LAST_POSITION : range_end[7:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      decided <= 1'b0;
    end else if (clear) begin
      found <= 1'b0;
      decided <= 1'b0;
    end else if (term_valid && !decided) begin
      if (hit) begin
        decided <= 1'b1;
        found <= (low <= high);
      end else if (term_offset == LAST_SAMPLE) begin
        decided <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      total <= 7'd0;
      history <= {4*ONSET_LENGTH{1'b0}};
    end else if (term_valid && !decided) begin
      history <= {history[4*ONSET_LENGTH-5:0], term_clamped};
      total <= total_next;
    end
    if (hit && !decided) begin
      first_position <= low;
      last_position <= high;
    end
  end

endmodule
