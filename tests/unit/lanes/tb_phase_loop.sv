`timescale 1ns/1ps
// Unit testbench of phase_loop: phase after every step against the model.
module tb_phase_loop;

  reg clk = 1'b0;
  always #6 clk = ~clk;

  reg [51:0] steps [0:16384];
  string     folder;

  reg               load;
  reg        [11:0] angle;
  reg        [2:0]  kp;
  reg        [2:0]  ki;
  reg signed [16:0] wr;
  reg signed [16:0] wi;
  wire       [11:0] phase;

  phase_loop dut (
    .clk            (clk),
    .load           (load),
    .restart        (1'b1),
    .angle          (angle),
    .kp             (kp),
    .ki             (ki),
    .value_re       (wr),
    .value_im       (wi),
    .value_sum      (wr + wi),
    .value_diff     (wr - wi),
    .value_re2_sum  (2 * wr + wi),
    .value_re2_diff (2 * wr - wi),
    .value_im2_sum  (wr + 2 * wi),
    .value_im2_diff (wr - 2 * wi),
    .value_re3_sum  (3 * wr + wi),
    .value_re3_diff (3 * wr - wi),
    .value_im3_sum  (wr + 3 * wi),
    .value_im3_diff (3 * wi - wr),
    .value_re_neg   (-wr),
    .value_diff_neg (wi - wr),
    .copy_re_n      (~wr),
    .copy_im_n      (~wi),
    .copy_sum_n     (~(wr + wi)),
    .copy_re_neg_n  (~(-wr)),
    .copy_sum_neg_n (~(-(wr + wi))),
    .copy_diff_neg_n (~(wi - wr)),
    .phase          (phase)
  );

  integer i;
  integer errors = 0;

  initial begin
    if (!$value$plusargs("case=%s", folder))
      folder = ".";
    $readmemh({folder, "/loop.hex"}, steps);
    load  = 1'b0;
    angle = 12'd0;
    kp    = 3'd0;
    ki    = 3'd0;
    wr    = 17'sd0;
    wi    = 17'sd0;
    for (i = 1; i <= steps[0]; i = i + 1) begin
      @(negedge clk);
      // A run starts with a load cycle, with the operands at zero.
      if (steps[i][48]) begin
        kp    = steps[i][46:44];
        ki    = steps[i][42:40];
        angle = steps[i][39:28];
        load  = 1'b1;
        wr    = 17'sd0;
        wi    = 17'sd0;
        @(negedge clk);
        load = 1'b0;
      end
      wr = $signed(steps[i][27:20]) <<< kp;
      wi = $signed(steps[i][19:12]) <<< kp;
      @(posedge clk);
      #1;
      if (phase !== steps[i][11:0]) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR step %0d: phase %h, expected %h", i, phase, steps[i][11:0]);
      end
    end
    if (errors == 0)
      $display("PASS loop: %0d steps", steps[0]);
    else
      $display("FAIL loop: %0d errors in %0d steps", errors, steps[0]);
    $finish;
  end

endmodule
