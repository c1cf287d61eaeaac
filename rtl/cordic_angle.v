// Serial vectoring CORDIC: the 12-bit angle of a complex value in ten steps.
module cordic_angle (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        abort,
  input  wire [13:0] value_real,
  input  wire [13:0] value_imaginary,
  output reg         done,
  output reg  [11:0] angle         // 4096 units a turn
);

  localparam [3:0] LAST_STEP = 4'd9;

  reg        running;
  reg [3:0]  step;
  reg [15:0] x;
  reg [15:0] y;

  // ARCTANGENT TABLE
  reg [11:0] arctangent;

  always @(*) begin
    case (step)
      4'd0:    arctangent = 12'd512;
      4'd1:    arctangent = 12'd302;
      4'd2:    arctangent = 12'd160;
      4'd3:    arctangent = 12'd81;
      4'd4:    arctangent = 12'd41;
      4'd5:    arctangent = 12'd20;
      4'd6:    arctangent = 12'd10;
      4'd7:    arctangent = 12'd5;
      4'd8:    arctangent = 12'd3;
      default: arctangent = 12'd1;
    endcase
  end

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
        step <= 4'd0;
      end else if (running) begin
        step <= step + 4'd1;
        if (step == LAST_STEP) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // ROTATIONS
  // |(x, y)| starts below 11,600 and grows by at most 1.65, so 16 bits never overflow.

  wire [15:0] x_start = {{2{value_real[13]}}, value_real};
  wire [15:0] y_start = {{2{value_imaginary[13]}}, value_imaginary};
  wire [15:0] x_shifted = $signed(x) >>> step;
  wire [15:0] y_shifted = $signed(y) >>> step;

  always @(posedge clk) begin
    if (start) begin
      x <= value_real[13] ? (16'd0 - x_start) : x_start;
      y <= value_real[13] ? (16'd0 - y_start) : y_start;
      angle <= value_real[13] ? 12'd2048 : 12'd0;
    end else if (running) begin
      if (!y[15]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        angle <= angle + arctangent;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        angle <= angle - arctangent;
      end
    end
  end

endmodule
