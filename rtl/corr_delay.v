// Shared sample line of the correlator lanes, holding symbol sums of r4 samples.
module corr_delay (
  input  wire         clk,
  input  wire         test_mode,
  input  wire         clock_enable,
  input  wire [23:0]  read_data,       // {Q, I}
  input  wire         residual_select, // the line takes the residual instead of read_data
  input  wire [7:0]   residual,        // {Q, I}, already r4
  input  wire         copy_take,
  input  wire         copy_restore,
  output wire [159:0] tap_real,        // I of symbol m in bits [5m+4:5m]
  output wire [159:0] tap_imaginary,   // Q of symbol m
  output reg  [4:0]   floor_term,      // |I| + |Q| of the newest sample
  output wire [7:0]   head_sample      // {Q, I} of the newest sample
);

  // Symbol m of position t is the sum of the r4 samples t + 2m and t + 2m + 1.
  // Entry k of the line holds the symbol that ends k samples before the newest one,
  // so the taps of position t = newest - 63 are the even entries.

  wire line_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (line_clk)
  );

  // R4 ROUNDING
  // (v + 128) >> 8 is the top nibble plus bit 7, and only +8 needs the clamp.

  wire [4:0] i_rounded = {read_data[11], read_data[11:8]} + {4'b0, read_data[7]};
  wire [4:0] q_rounded = {read_data[23], read_data[23:20]} + {4'b0, read_data[19]};
  wire [3:0] i_sample = (i_rounded[4:3] == 2'b01) ? 4'd7 : i_rounded[3:0];
  wire [3:0] q_sample = (q_rounded[4:3] == 2'b01) ? 4'd7 : q_rounded[3:0];
  wire [3:0] i_r4 = residual_select ? residual[3:0] : i_sample;
  wire [3:0] q_r4 = residual_select ? residual[7:4] : q_sample;
  wire [3:0] i_magnitude = i_r4[3] ? (4'd0 - i_r4) : i_r4;
  wire [3:0] q_magnitude = q_r4[3] ? (4'd0 - q_r4) : q_r4;

  reg  [3:0] previous_i;
  reg  [3:0] previous_q;
  reg  [3:0] saved_previous_i;
  reg  [3:0] saved_previous_q;

  always @(posedge line_clk) begin
    if (copy_restore) begin
      previous_i <= saved_previous_i;
      previous_q <= saved_previous_q;
    end else begin
      previous_i <= i_r4;
      previous_q <= q_r4;
    end
    floor_term <= {1'b0, i_magnitude} + {1'b0, q_magnitude};
  end

  // SYMBOL SUMS
  wire [4:0] head_real = {i_r4[3], i_r4} + {previous_i[3], previous_i};
  wire [4:0] head_imaginary = {q_r4[3], q_r4} + {previous_q[3], previous_q};

  // LINE
  // A restore puts back the line as it stood when it held the first position of
  // the residual rounds, so the next round starts on that position without a refill.

  reg [314:0] real_line;
  reg [314:0] imaginary_line;
  reg [314:0] saved_real;
  reg [314:0] saved_imaginary;

  always @(posedge line_clk) begin
    if (copy_restore) begin
      real_line <= saved_real;
      imaginary_line <= saved_imaginary;
    end else begin
      real_line <= {real_line[309:0], head_real};
      imaginary_line <= {imaginary_line[309:0], head_imaginary};
    end
  end

  // SAVED COPY
  always @(posedge line_clk) begin
    if (copy_take) begin
      saved_real <= real_line;
      saved_imaginary <= imaginary_line;
      saved_previous_i <= previous_i;
      saved_previous_q <= previous_q;
    end
  end

  assign head_sample = {previous_q, previous_i};

  genvar m;
  generate
    for (m = 0; m < 32; m = m + 1) begin : tap
      assign tap_real[5*m+4:5*m] = real_line[5*(62-2*m)+4:5*(62-2*m)];
      assign tap_imaginary[5*m+4:5*m] = imaginary_line[5*(62-2*m)+4:5*(62-2*m)];
    end
  endgenerate

endmodule
