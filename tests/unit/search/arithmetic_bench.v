// Unit testbench of serial_divider and cordic_angle against vectors from the reference model.
`timescale 1ns / 1ps

module arithmetic_bench;

  parameter MAX_VECTORS = 4096;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6 clk = ~clk;

  reg         divide_start = 1'b0;
  reg  [23:0] numerator = 24'd0;
  reg  [14:0] denominator = 15'd1;
  wire        divide_done;
  wire [11:0] quotient;
  reg         angle_start = 1'b0;
  reg  [11:0] gain_real = 12'd0;
  reg  [11:0] gain_imaginary = 12'd0;
  wire        angle_done;
  wire [11:0] angle;

  serial_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .abort       (1'b0),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (divide_done),
    .quotient    (quotient)
  );

  cordic_angle u_cordic (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (angle_start),
    .abort           (1'b0),
    .value_real      ({gain_real, 2'b00}),
    .value_imaginary ({gain_imaginary, 2'b00}),
    .done            (angle_done),
    .angle           (angle)
  );

  reg [50:0] divide_vectors [0:MAX_VECTORS];
  reg [35:0] cordic_vectors [0:MAX_VECTORS];
  integer    errors = 0;
  integer    index;

  initial begin
    $readmemh("divide.hex", divide_vectors);
    $readmemh("cordic.hex", cordic_vectors);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (index = 1; index <= divide_vectors[0]; index = index + 1) begin
      numerator = divide_vectors[index][50:27];
      denominator = divide_vectors[index][26:12];
      divide_start = 1'b1;
      @(negedge clk);
      divide_start = 1'b0;
      numerator = 24'd0;
      while (!divide_done)
        @(negedge clk);
      if (quotient != divide_vectors[index][11:0]) begin
        $display("ERROR divide %h / %0d: expected %h seen %h", divide_vectors[index][50:27],
                 divide_vectors[index][26:12], divide_vectors[index][11:0], quotient);
        errors = errors + 1;
      end
    end

    for (index = 1; index <= cordic_vectors[0]; index = index + 1) begin
      gain_real = cordic_vectors[index][35:24];
      gain_imaginary = cordic_vectors[index][23:12];
      angle_start = 1'b1;
      @(negedge clk);
      angle_start = 1'b0;
      gain_real = 12'd0;
      gain_imaginary = 12'd0;
      while (!angle_done)
        @(negedge clk);
      if (angle != cordic_vectors[index][11:0]) begin
        $display("ERROR angle of %h %h: expected %0d seen %0d", cordic_vectors[index][35:24],
                 cordic_vectors[index][23:12], cordic_vectors[index][11:0], angle);
        errors = errors + 1;
      end
    end

    if (errors == 0)
      $display("PASS serial_divider %0d vectors, cordic_angle %0d vectors", divide_vectors[0], cordic_vectors[0]);
    else
      $display("FAIL arithmetic, %0d errors", errors);
    $finish;
  end

endmodule
