`timescale 1ns/1ps
// Unit testbench of lane_engine against beats from the reference model.
module tb_lane_engine;

  reg clk = 1'b0;
  always #6 clk = ~clk;

  // VECTORS
  reg [23:0] samples [0:2048];
  reg [63:0] settings [0:19];
  reg [24:0] expected [0:1024];
  string     folder;

  reg        rst_n;
  reg        start;
  reg [5:0]  egress_free;
  reg        load_done_a;
  reg        load_done_b;
  reg [63:0] load_data;
  reg [23:0] lane_a_read_data;
  reg [23:0] lane_b_read_data;

  wire        busy;
  wire        done;
  wire        lane_a_read_valid;
  wire [10:0] lane_a_read_position;
  wire        lane_b_read_valid;
  wire [10:0] lane_b_read_position;
  wire        load_request_a;
  wire [6:0]  load_pattern_a;
  wire        load_request_b;
  wire [6:0]  load_pattern_b;
  wire        beat_valid;
  wire [23:0] beat_data;
  wire        beat_last;

  lane_engine dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .start                (start),
    .position_a           (settings[1][10:0]),
    .position_b           (settings[2][10:0]),
    .pattern_a            (settings[3][6:0]),
    .pattern_b            (settings[4][6:0]),
    .gain_a_re            (settings[5][11:0]),
    .gain_a_im            (settings[6][11:0]),
    .gain_b_re            (settings[7][11:0]),
    .gain_b_im            (settings[8][11:0]),
    .angle_a              (settings[9][11:0]),
    .angle_b              (settings[10][11:0]),
    .gain_shift           (settings[19][1:0]),
    .burst_length         (settings[11][10:0]),
    .passes               (settings[12][1:0]),
    .kp                   (settings[13][2:0]),
    .ki                   (settings[14][2:0]),
    .sb_shift             (settings[15][3:0]),
    .busy                 (busy),
    .done                 (done),
    .lane_a_read_valid    (lane_a_read_valid),
    .lane_a_read_position (lane_a_read_position),
    .lane_b_read_valid    (lane_b_read_valid),
    .lane_b_read_position (lane_b_read_position),
    .lane_a_read_data     (lane_a_read_data),
    .lane_b_read_data     (lane_b_read_data),
    .load_request_a       (load_request_a),
    .load_pattern_a       (load_pattern_a),
    .load_done_a          (load_done_a),
    .load_request_b       (load_request_b),
    .load_pattern_b       (load_pattern_b),
    .load_done_b          (load_done_b),
    .load_data            (load_data),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .egress_free          (egress_free)
  );


  integer errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // SAMPLE MEMORY
  // Data are defined only in the fourth cycle after the request and are
  // garbage otherwise.
  reg [3:0]  a_valid_pipe = 4'd0;
  reg [3:0]  b_valid_pipe = 4'd0;
  reg [10:0] a_position_pipe [0:3];
  reg [10:0] b_position_pipe [0:3];
  integer    reads_a = 0;
  integer    reads_b = 0;

  always @(posedge clk) begin
    if (lane_a_read_valid && lane_b_read_valid && lane_a_read_position[1:0] == lane_b_read_position[1:0])
      fail($sformatf("bank %0d read by both lanes", lane_a_read_position[1:0]));
    a_valid_pipe <= {a_valid_pipe[2:0], lane_a_read_valid};
    b_valid_pipe <= {b_valid_pipe[2:0], lane_b_read_valid};
    a_position_pipe[0] <= lane_a_read_position;
    b_position_pipe[0] <= lane_b_read_position;
    a_position_pipe[1] <= a_position_pipe[0];
    b_position_pipe[1] <= b_position_pipe[0];
    a_position_pipe[2] <= a_position_pipe[1];
    b_position_pipe[2] <= b_position_pipe[1];
    a_position_pipe[3] <= a_position_pipe[2];
    b_position_pipe[3] <= b_position_pipe[2];
    if (lane_a_read_valid)
      reads_a = reads_a + 1;
    if (lane_b_read_valid)
      reads_b = reads_b + 1;
  end

  always @(*) begin
    lane_a_read_data = a_valid_pipe[3] ? samples[a_position_pipe[3] + 1] : 24'h5a5a5a;
    lane_b_read_data = b_valid_pipe[3] ? samples[b_position_pipe[3] + 1] : 24'ha5a5a5;
  end

  // PATTERN LIBRARY CLIENTS
  // One load is served at a time, after a few cycles, as the arbiter would.
  integer load_wait = 0;

  always @(posedge clk) begin
    load_done_a <= 1'b0;
    load_done_b <= 1'b0;
    if (load_wait > 0)
      load_wait = load_wait - 1;
    else if (load_request_a && !load_done_a) begin
      if (load_pattern_a != settings[4][6:0])
        fail("lane A loads the wrong pattern");
      load_done_a <= 1'b1;
      load_data   <= settings[18];
      load_wait   = 3;
    end else if (load_request_b && !load_done_b) begin
      if (load_pattern_b != settings[3][6:0])
        fail("lane B loads the wrong pattern");
      load_done_b <= 1'b1;
      load_data   <= settings[17];
      load_wait   = 2;
    end
  end

  // EGRESS FIFO AND DECODER
  // With stalls on, the decoder takes a beat in about one cycle in three
  // and now and then stops for 1 to 64 cycles.
  integer fill = 0;
  integer stop = 0;
  integer beats = 0;
  integer peak = 0;
  reg     pop;

  always @(posedge clk) begin
    if (stop > 0)
      stop = stop - 1;
    else if (settings[16][0] && $urandom_range(0, 199) == 0)
      stop = $urandom_range(1, 64);
    pop = fill > 0 && stop == 0 && (!settings[16][0] || $urandom_range(0, 2) == 0);
    fill = fill + (beat_valid ? 1 : 0) - (pop ? 1 : 0);
    if (fill > 32)
      fail("egress FIFO overflow");
    if (fill > peak)
      peak = fill;
    egress_free <= 6'(32 - fill);
  end

  // BEAT CHECK
  always @(posedge clk) begin
    if (beat_valid) begin
      if (beats >= expected[0])
        fail("beat beyond the burst");
      else if ({beat_last, beat_data} !== expected[beats + 1])
        fail($sformatf("beat %0d: %h, expected %h", beats, {beat_last, beat_data}, expected[beats + 1]));
      beats = beats + 1;
    end
  end

  // RUN
  integer slot;
  integer cycles;

  initial begin
    if (!$value$plusargs("case=%s", folder))
      folder = ".";
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/beats.hex"}, expected);
    rst_n       = 1'b0;
    start       = 1'b0;
    egress_free = 6'd32;
    load_done_a = 1'b0;
    load_done_b = 1'b0;
    load_data   = 64'd0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Two slots back to back, so that the second starts from the first's state.
    for (slot = 0; slot < 2; slot = slot + 1) begin
      beats = 0;
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 0;
      while (!done && cycles < 20000) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      if (!done)
        fail("no done");
      if (beats != expected[0])
        fail($sformatf("%0d beats, expected %0d", beats, expected[0]));
      @(posedge clk);
      if (busy)
        fail("busy after done");
      $display("slot %0d: %0d beats in %0d cycles, FIFO peak %0d", slot, beats, cycles, peak);
    end
    if (errors == 0)
      $display("PASS %s", folder);
    else
      $display("FAIL %s: %0d errors", folder, errors);
    $finish;
  end

endmodule
