// Preamble search, second search on P1's residual, and joint LS estimate of one slot.
module search_engine #(
  parameter CORR_LANES = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        start,
  input  wire        abort,
  input  wire [9:0]  nom,
  input  wire [6:0]  cand_base,
  input  wire [4:0]  cand_count,
  input  wire [7:0]  thr_rel,
  input  wire [10:0] thr_abs,
  input  wire [10:0] burst_length,
  output wire        busy,
  output wire        done,
  output wire        found,
  output wire [10:0] position_a,
  output wire [10:0] position_b,
  output wire [6:0]  pattern_a,
  output wire [6:0]  pattern_b,
  output wire [11:0] gain_a_re,
  output wire [11:0] gain_a_im,
  output wire [11:0] gain_b_re,
  output wire [11:0] gain_b_im,
  output wire [11:0] angle_a,
  output wire [11:0] angle_b,
  output wire [1:0]  gain_shift,
  output wire        read_valid,
  output wire [10:0] read_position,
  input  wire [23:0] read_data,
  output wire        load_request,
  output wire [6:0]  load_pattern,
  input  wire        load_done,
  input  wire [63:0] load_data
);

  localparam LANES = CORR_LANES;

  // CONTROL
  wire                 stream_read_valid;
  wire [10:0]          stream_read_position;
  wire                 line_clock_enable;
  wire [LANES-1:0]     lane_clock_enable;
  wire [LANES-1:0]     pattern_load;
  wire                 round_start;
  wire                 peak_update;
  wire [7:0]           peak_offset;
  wire [LANES-1:0]     lane_best_valid;
  wire [LANES*11-1:0]  lane_best_magnitude;
  wire [LANES*8-1:0]   lane_best_offset;
  wire [LANES-1:0]     lane_second_valid;
  wire [LANES*11-1:0]  lane_second_magnitude;
  wire [LANES*8-1:0]   lane_second_offset;
  wire                 pair_clear;
  wire                 floor_valid;
  wire                 entry_valid;
  wire [10:0]          entry_magnitude;
  wire [7:0]           entry_offset;
  wire [6:0]           entry_pattern;
  wire                 pair_found;
  wire [7:0]           pair_offset_a;
  wire [7:0]           pair_offset_b;
  wire [6:0]           pair_pattern_a;
  wire [6:0]           pair_pattern_b;
  wire                 ls_clock_enable;
  wire                 ls_start;
  wire [10:0]          ls_position_a;
  wire [10:0]          ls_position_b;
  wire                 ls_symbols_load_a;
  wire                 ls_symbols_load_b;
  wire                 ls_done;
  wire                 ls_found;
  wire                 ls_read_valid;
  wire [10:0]          ls_read_position;
  wire                 ls_gain_start;
  wire                 pair_hold;
  wire                 first_found;
  wire                 peak_first;
  wire                 peak_last;
  wire                 residual_select;
  wire                 tracker_clock_enable;
  wire                 tracker_gain_load;
  wire                 tracker_sample_valid;
  wire                 tracker_save;
  wire                 tracker_restore;
  wire                 copy_take;
  wire                 copy_restore;
  wire                 onset_clear;
  wire [7:0]           onset_term_offset;
  wire                 onset_found;
  wire [7:0]           range_first;
  wire [7:0]           range_last;
  wire [63:0]          pattern_symbols_a;
  wire [63:0]          pattern_symbols_b;
  wire [11:0]          half_gain_0_re;
  wire [11:0]          half_gain_0_im;
  wire [11:0]          half_gain_1_re;
  wire [11:0]          half_gain_1_im;
  wire                 f2_found;
  wire [7:0]           f2_offset;
  wire [6:0]           f2_pattern;
  wire [7:0]           head_sample;
  wire [11:0]          confirmation;

  search_ctrl #(
    .CORR_LANES (LANES)
  ) u_search_ctrl (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .start                 (start),
    .abort                 (abort),
    .nom                   (nom),
    .cand_base             (cand_base),
    .cand_count            (cand_count),
    .busy                  (busy),
    .done                  (done),
    .found                 (found),
    .read_valid            (stream_read_valid),
    .read_position         (stream_read_position),
    .load_request          (load_request),
    .load_pattern          (load_pattern),
    .load_done             (load_done),
    .residual_select       (residual_select),
    .tracker_clock_enable  (tracker_clock_enable),
    .tracker_gain_load     (tracker_gain_load),
    .tracker_sample_valid  (tracker_sample_valid),
    .tracker_save          (tracker_save),
    .tracker_restore       (tracker_restore),
    .copy_take             (copy_take),
    .copy_restore          (copy_restore),
    .onset_clear           (onset_clear),
    .onset_term_offset     (onset_term_offset),
    .onset_found           (onset_found),
    .range_first           (range_first),
    .range_last            (range_last),
    .line_clock_enable     (line_clock_enable),
    .lane_clock_enable     (lane_clock_enable),
    .pattern_load          (pattern_load),
    .round_start           (round_start),
    .peak_update           (peak_update),
    .peak_offset           (peak_offset),
    .peak_first            (peak_first),
    .peak_last             (peak_last),
    .lane_best_valid       (lane_best_valid),
    .lane_best_magnitude   (lane_best_magnitude),
    .lane_best_offset      (lane_best_offset),
    .lane_second_valid     (lane_second_valid),
    .lane_second_magnitude (lane_second_magnitude),
    .lane_second_offset    (lane_second_offset),
    .pair_clear            (pair_clear),
    .pair_hold             (pair_hold),
    .floor_valid           (floor_valid),
    .entry_valid           (entry_valid),
    .entry_magnitude       (entry_magnitude),
    .entry_offset          (entry_offset),
    .entry_pattern         (entry_pattern),
    .first_found           (first_found),
    .f2_found              (f2_found),
    .f2_pattern            (f2_pattern),
    .pair_found            (pair_found),
    .pair_offset_a         (pair_offset_a),
    .pair_offset_b         (pair_offset_b),
    .pair_pattern_a        (pair_pattern_a),
    .pair_pattern_b        (pair_pattern_b),
    .ls_clock_enable       (ls_clock_enable),
    .ls_start              (ls_start),
    .ls_gain_start         (ls_gain_start),
    .ls_position_a         (ls_position_a),
    .ls_position_b         (ls_position_b),
    .ls_symbols_load_a     (ls_symbols_load_a),
    .ls_symbols_load_b     (ls_symbols_load_b),
    .ls_done               (ls_done),
    .ls_found              (ls_found)
  );

  // READ PORT
  // The search and the LS estimate never read in the same cycle.
  assign read_valid = stream_read_valid || ls_read_valid;
  assign read_position = ls_read_valid ? ls_read_position : stream_read_position;

  // RESIDUAL OF P1
  wire [7:0] residual;

  residual_tracker u_residual_tracker (
    .clk            (clk),
    .test_mode      (test_mode),
    .clock_enable   (tracker_clock_enable),
    .gain_load      (tracker_gain_load),
    .half_gain_0_re (half_gain_0_re),
    .half_gain_0_im (half_gain_0_im),
    .half_gain_1_re (half_gain_1_re),
    .half_gain_1_im (half_gain_1_im),
    .burst_offset   (pair_offset_a),
    .burst_length   (burst_length),
    .symbols        (pattern_symbols_a),
    .sample_valid   (tracker_sample_valid),
    .read_data      (read_data),
    .state_save     (tracker_save),
    .state_restore  (tracker_restore),
    .residual       (residual)
  );

  // CORRELATORS
  wire [159:0] tap_real;
  wire [159:0] tap_imaginary;
  wire [4:0]   floor_term;

  corr_delay u_corr_delay (
    .clk             (clk),
    .test_mode       (test_mode),
    .clock_enable    (line_clock_enable),
    .read_data       (read_data),
    .residual_select (residual_select),
    .residual        (residual),
    .copy_take       (copy_take),
    .copy_restore    (copy_restore),
    .tap_real        (tap_real),
    .tap_imaginary   (tap_imaginary),
    .floor_term      (floor_term),
    .head_sample     (head_sample)
  );

  onset_range u_onset_range (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (onset_clear),
    .term_valid     (floor_valid && residual_select),
    .floor_term     (floor_term),
    .term_offset    (onset_term_offset),
    .found          (onset_found),
    .first_position (range_first),
    .last_position  (range_last)
  );

  residual_confirm u_residual_confirm (
    .clk           (clk),
    .clear         (onset_clear),
    .sample_valid  (floor_valid && residual_select),
    .sample        (head_sample),
    .sample_offset (onset_term_offset),
    .start_offset  (f2_offset),
    .symbols       (pattern_symbols_b),
    .confirmation  (confirmation)
  );

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      corr_lane u_corr_lane (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .clock_enable     (lane_clock_enable[l]),
        .tap_real         (tap_real),
        .tap_imaginary    (tap_imaginary),
        .pattern_load     (pattern_load[l]),
        .load_data        (load_data),
        .round_start      (round_start),
        .peak_update      (peak_update),
        .peak_offset      (peak_offset),
        .peak_first       (peak_first),
        .peak_last        (peak_last),
        .best_valid       (lane_best_valid[l]),
        .best_magnitude   (lane_best_magnitude[11*l +: 11]),
        .best_offset      (lane_best_offset[8*l +: 8]),
        .second_valid     (lane_second_valid[l]),
        .second_magnitude (lane_second_magnitude[11*l +: 11]),
        .second_offset    (lane_second_offset[8*l +: 8])
      );
    end
  endgenerate

  // PAIRING
  peak_pair u_peak_pair (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (pair_clear),
    .hold            (pair_hold),
    .floor_valid     (floor_valid),
    .floor_term      (floor_term),
    .thr_rel         (thr_rel),
    .thr_abs         (thr_abs),
    .entry_valid     (entry_valid),
    .entry_magnitude (entry_magnitude),
    .entry_offset    (entry_offset),
    .entry_pattern   (entry_pattern),
    .confirmation    (confirmation),
    .first_found     (first_found),
    .f2_found        (f2_found),
    .f2_held_offset  (f2_offset),
    .f2_held_pattern (f2_pattern),
    .pair_found      (pair_found),
    .offset_a        (pair_offset_a),
    .pattern_a       (pair_pattern_a),
    .offset_b        (pair_offset_b),
    .pattern_b       (pair_pattern_b)
  );

  // LS ESTIMATE
  ls_solver u_ls_solver (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .clock_enable      (ls_clock_enable),
    .start             (ls_start),
    .gain_start        (ls_gain_start),
    .abort             (abort),
    .start_position_a  (ls_position_a),
    .start_position_b  (ls_position_b),
    .start_pattern_a   (pair_pattern_a),
    .start_pattern_b   (pair_pattern_b),
    .symbols_load_a    (ls_symbols_load_a),
    .symbols_load_b    (ls_symbols_load_b),
    .load_data         (load_data),
    .read_valid        (ls_read_valid),
    .read_position     (ls_read_position),
    .read_data         (read_data),
    .done              (ls_done),
    .found             (ls_found),
    .position_a        (position_a),
    .position_b        (position_b),
    .pattern_a         (pattern_a),
    .pattern_b         (pattern_b),
    .gain_a_re         (gain_a_re),
    .gain_a_im         (gain_a_im),
    .gain_b_re         (gain_b_re),
    .gain_b_im         (gain_b_im),
    .angle_a           (angle_a),
    .angle_b           (angle_b),
    .gain_shift        (gain_shift),
    .pattern_symbols_a (pattern_symbols_a),
    .pattern_symbols_b (pattern_symbols_b),
    .half_gain_0_re    (half_gain_0_re),
    .half_gain_0_im    (half_gain_0_im),
    .half_gain_1_re    (half_gain_1_re),
    .half_gain_1_im    (half_gain_1_im)
  );

endmodule
