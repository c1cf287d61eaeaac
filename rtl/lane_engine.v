// Cancellation engine: two lanes in lockstep, their pass control and decision store.
module lane_engine (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  // slot, held by slot_ctrl from start to done
  input  wire        start,
  input  wire [10:0] position_a,
  input  wire [10:0] position_b,
  input  wire [6:0]  pattern_a,
  input  wire [6:0]  pattern_b,
  input  wire [11:0] gain_a_re,
  input  wire [11:0] gain_a_im,
  input  wire [11:0] gain_b_re,
  input  wire [11:0] gain_b_im,
  input  wire [11:0] angle_a,
  input  wire [11:0] angle_b,
  input  wire [1:0]  gain_shift,         // lane B's rise of KP and KI
  input  wire [10:0] burst_length,
  input  wire [1:0]  passes,
  input  wire [2:0]  kp,
  input  wire [2:0]  ki,
  input  wire [3:0]  sb_shift,
  output wire        busy,
  output wire        done,

  // sample reads, latency 4
  output wire        lane_a_read_valid,
  output wire [10:0] lane_a_read_position,
  output wire        lane_b_read_valid,
  output wire [10:0] lane_b_read_position,
  input  wire [23:0] lane_a_read_data,
  input  wire [23:0] lane_b_read_data,

  // known-symbol loads, pattern library clients 1 and 2
  output wire        load_request_a,
  output wire [6:0]  load_pattern_a,
  input  wire        load_done_a,
  output wire        load_request_b,
  output wire [6:0]  load_pattern_b,
  input  wire        load_done_b,
  input  wire [63:0] load_data,

  // egress
  output wire        beat_valid,
  output wire [23:0] beat_data,
  output wire        beat_last,
  input  wire [5:0]  egress_free
);

  // PASS CONTROL
  wire       lanes_ready;
  wire       lanes_idle;
  wire       pass_start;
  wire [1:0] pass_number;
  wire       decisions_a;
  wire       decisions_b;
  wire       pass_last;
  wire       symbol_valid;
  wire [9:0] symbol_index;
  wire       symbol_past_a;
  wire       symbol_past_b;
  wire [12:0] other_index_a;
  wire [12:0] other_index_b;
  wire [12:0] offset_a;
  wire [12:0] offset_b;
  wire       read_skew;

  pass_ctrl u_pass_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (start),
    .position_a           (position_a),
    .position_b           (position_b),
    .pattern_a            (pattern_a),
    .pattern_b            (pattern_b),
    .burst_length         (burst_length),
    .passes               (passes),
    .egress_free          (egress_free),
    .lanes_ready          (lanes_ready),
    .lanes_idle           (lanes_idle),
    .busy                 (busy),
    .done                 (done),
    .load_request_a       (load_request_a),
    .load_pattern_a       (load_pattern_a),
    .load_done_a          (load_done_a),
    .load_request_b       (load_request_b),
    .load_pattern_b       (load_pattern_b),
    .load_done_b          (load_done_b),
    .pass_start           (pass_start),
    .pass_number          (pass_number),
    .decisions_a          (decisions_a),
    .decisions_b          (decisions_b),
    .pass_last            (pass_last),
    .symbol_valid         (symbol_valid),
    .symbol_index         (symbol_index),
    .symbol_past_a        (symbol_past_a),
    .symbol_past_b        (symbol_past_b),
    .other_index_a        (other_index_a),
    .other_index_b        (other_index_b),
    .offset_a             (offset_a),
    .offset_b             (offset_b),
    .read_skew            (read_skew),
    .lane_a_read_valid    (lane_a_read_valid),
    .lane_a_read_position (lane_a_read_position),
    .lane_b_read_valid    (lane_b_read_valid),
    .lane_b_read_position (lane_b_read_position)
  );

  // Pass 1 starts from the LS angles with cleared integrals, and the later
  // passes from each lane's own re-estimate. Lane B's pass 1 follows A's
  // carrier under A's data, so lane B also clears its integral for pass 2.
  wire pass_first       = pass_number == 2'd1;
  wire integral_clear_b = pass_number != 2'd3;

  // READ SKEW
  // With tA and tB equal mod 4, lane B reads one cycle early and its sample
  // waits here until lane A's sample of the same symbol arrives.
  reg  [3:0]  read_b_pipe;
  reg  [23:0] skew_sample;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_b_pipe <= 4'd0;
    else
      read_b_pipe <= {read_b_pipe[2:0], lane_b_read_valid};
  end

  always @(posedge clk) begin
    if (read_b_pipe[3])
      skew_sample <= lane_b_read_data;
  end

  wire [23:0] sample_b = read_skew ? skew_sample : lane_b_read_data;

  // LANES
  wire        ready_a;
  wire        ready_b;
  wire        idle_a;
  wire        idle_b;
  wire [11:0] phase_a;
  wire [11:0] phase_b;
  wire [11:0] phase_delta_a;
  wire [11:0] phase_delta_b;
  wire [11:0] amplitude_a;
  wire [11:0] amplitude_b;
  wire [63:0] known_pattern_a;
  wire [63:0] known_pattern_b;
  wire [13:0] correlation_a_re;
  wire [13:0] correlation_a_im;
  wire [13:0] correlation_b_re;
  wire [13:0] correlation_b_im;
  wire        pass_done_a;
  wire        pass_done_b;
  wire        angle_load_a;
  wire        angle_load_b;
  wire [11:0] angle_value;
  reg  [11:0] angle_found_a;
  wire        write_a;
  wire [7:0]  write_a_group;
  wire [7:0]  write_a_data;
  wire        write_b;
  wire [7:0]  write_b_group;
  wire [7:0]  write_b_data;
  wire        read_a_request;
  wire [7:0]  read_a_group;
  wire        read_a_accept;
  wire        read_a_valid;
  wire        read_b_request;
  wire [7:0]  read_b_group;
  wire        read_b_accept;
  wire        read_b_valid;
  wire [7:0]  read_data;
  wire        soft_valid_a;
  wire        soft_last_a;
  wire [5:0]  soft_re_a;
  wire [5:0]  soft_im_a;
  wire        soft_valid_b;
  wire        soft_last_b;
  wire [5:0]  soft_re_b;
  wire [5:0]  soft_im_b;
  wire        write_idle;

  cancel_lane u_lane_a (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .pass_start            (pass_start),
    .pass_decisions        (decisions_a),
    .pass_parity           (pass_number[0]),
    .pass_last             (pass_last),
    .pass_first            (pass_first),
    .integral_clear        (pass_first),
    .burst_length          (burst_length),
    .other_first_group     (offset_a[9:2]),
    .own_angle             (angle_a),
    .gain_shift            (2'd0),
    .other_gain_re         (gain_b_re),
    .other_gain_im         (gain_b_im),
    .kp                    (kp),
    .ki                    (ki),
    .sb_shift              (sb_shift),
    .ready                 (ready_a),
    .idle                  (idle_a),
    .symbol_valid          (symbol_valid),
    .symbol_index          (symbol_index),
    .symbol_past           (symbol_past_a),
    .other_index           (other_index_a),
    .sample_data           (lane_a_read_data),
    .known_load            (load_done_a),
    .known_data            (load_data),
    .known_pattern         (known_pattern_a),
    .own_pattern           (known_pattern_b),
    .other_phase           (phase_b),
    .other_phase_delta     (phase_delta_b),
    .other_amplitude       (amplitude_b),
    .own_phase_index       (other_index_b[9:6]),
    .own_phase             (phase_a),
    .own_phase_delta       (phase_delta_a),
    .own_amplitude         (amplitude_a),
    .correlation_re        (correlation_a_re),
    .correlation_im        (correlation_a_im),
    .pass_done             (pass_done_a),
    .preamble_angle_load   (angle_load_a),
    .preamble_angle        (angle_found_a),
    .decision_write        (write_a),
    .decision_write_group  (write_a_group),
    .decision_write_data   (write_a_data),
    .decision_read_request (read_a_request),
    .decision_read_group   (read_a_group),
    .decision_read_accept  (read_a_accept),
    .decision_read_valid   (read_a_valid),
    .decision_read_data    (read_data),
    .soft_valid            (soft_valid_a),
    .soft_last             (soft_last_a),
    .soft_re               (soft_re_a),
    .soft_im               (soft_im_a)
  );

  cancel_lane u_lane_b (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .pass_start            (pass_start),
    .pass_decisions        (decisions_b),
    .pass_parity           (pass_number[0]),
    .pass_last             (pass_last),
    .pass_first            (pass_first),
    .integral_clear        (integral_clear_b),
    .burst_length          (burst_length),
    .other_first_group     (offset_b[9:2]),
    .own_angle             (angle_b),
    .gain_shift            (gain_shift),
    .other_gain_re         (gain_a_re),
    .other_gain_im         (gain_a_im),
    .kp                    (kp),
    .ki                    (ki),
    .sb_shift              (sb_shift),
    .ready                 (ready_b),
    .idle                  (idle_b),
    .symbol_valid          (symbol_valid),
    .symbol_index          (symbol_index),
    .symbol_past           (symbol_past_b),
    .other_index           (other_index_b),
    .sample_data           (sample_b),
    .known_load            (load_done_b),
    .known_data            (load_data),
    .known_pattern         (known_pattern_b),
    .own_pattern           (known_pattern_a),
    .other_phase           (phase_a),
    .other_phase_delta     (phase_delta_a),
    .other_amplitude       (amplitude_a),
    .own_phase_index       (other_index_a[9:6]),
    .own_phase             (phase_b),
    .own_phase_delta       (phase_delta_b),
    .own_amplitude         (amplitude_b),
    .correlation_re        (correlation_b_re),
    .correlation_im        (correlation_b_im),
    .pass_done             (pass_done_b),
    .preamble_angle_load   (angle_load_b),
    .preamble_angle        (angle_value),
    .decision_write        (write_b),
    .decision_write_group  (write_b_group),
    .decision_write_data   (write_b_data),
    .decision_read_request (read_b_request),
    .decision_read_group   (read_b_group),
    .decision_read_accept  (read_b_accept),
    .decision_read_valid   (read_b_valid),
    .decision_read_data    (read_data),
    .soft_valid            (soft_valid_b),
    .soft_last             (soft_last_b),
    .soft_re               (soft_re_b),
    .soft_im               (soft_im_b)
  );

  // PREAMBLE ANGLES
  // One CORDIC finds both lanes' angles of C at each pass end, lane A's first,
  // in 22 cycles, within the 24 of the amplitude division. A zero C is
  // skipped. Lane B reads the CORDIC's own result, which holds until the next
  // pass end, and lane A's is kept here.
  reg  angle_lane_b;                       // the running angle is lane B's
  reg  angle_pending_b;
  reg  angle_busy;
  wire angle_done;

  wire pass_done = pass_done_a | pass_done_b;
  wire found_a   = correlation_a_re != 14'd0 || correlation_a_im != 14'd0;
  wire found_b   = correlation_b_re != 14'd0 || correlation_b_im != 14'd0;
  wire start_a   = pass_done && found_a;
  wire start_b   = (pass_done && !found_a && found_b) || (angle_done && !angle_lane_b && angle_pending_b);

  assign angle_load_a = angle_done && !angle_lane_b;
  assign angle_load_b = angle_done && angle_lane_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_lane_b    <= 1'b0;
      angle_pending_b <= 1'b0;
      angle_busy      <= 1'b0;
    end else begin
      if (start_a || start_b)
        angle_lane_b <= start_b;
      if (pass_done)
        angle_pending_b <= found_a && found_b;
      else if (start_b)
        angle_pending_b <= 1'b0;
      if (start_a || start_b)
        angle_busy <= 1'b1;
      else if (angle_done)
        angle_busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (angle_load_a)
      angle_found_a <= angle_value;
  end

  cordic_angle u_angle (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start_a || start_b),
    .abort           (1'b0),
    .value_real      (start_b ? correlation_b_re : correlation_a_re),
    .value_imaginary (start_b ? correlation_b_im : correlation_a_im),
    .done            (angle_done),
    .angle           (angle_value)
  );

  // DECISION STORE
  decision_store u_decision_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_parity    (pass_number[0]),
    .write_a        (write_a),
    .write_a_group  (write_a_group),
    .write_a_data   (write_a_data),
    .write_b        (write_b),
    .write_b_group  (write_b_group),
    .write_b_data   (write_b_data),
    .write_idle     (write_idle),
    .read_a_request (read_a_request),
    .read_a_group   (read_a_group),
    .read_a_accept  (read_a_accept),
    .read_a_valid   (read_a_valid),
    .read_b_request (read_b_request),
    .read_b_group   (read_b_group),
    .read_b_accept  (read_b_accept),
    .read_b_valid   (read_b_valid),
    .read_data      (read_data)
  );

  assign lanes_ready = ready_a && ready_b;
  assign lanes_idle  = idle_a && idle_b && write_idle && !angle_busy && !angle_pending_b;

  // BEATS
  // Both lanes hand over symbol n in the same cycle. Only the last pass
  // sends beats.
  assign beat_valid = soft_valid_a && pass_last;
  assign beat_last  = soft_last_a;
  assign beat_data  = {soft_im_b, soft_re_b, soft_im_a, soft_re_a};

endmodule
