// Ercolano-SIC: joint two-burst detector and interference canceller.
module ercolano #(
  parameter CORR_LANES = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pclk,
  input  wire        presetn,

  // SAMPLE INGRESS
  input  wire        smp_valid,
  output wire        smp_ready,
  input  wire [11:0] smp_i,
  input  wire [11:0] smp_q,
  input  wire [7:0]  smp_tag,

  // SOFT-BIT EGRESS
  output wire        sb_valid,
  input  wire        sb_ready,
  output wire [23:0] sb_data,
  output wire        sb_last,
  output wire [7:0]  sb_tag,

  // APB
  input  wire        apb_sel,
  input  wire        apb_enable,
  input  wire        apb_write,
  input  wire [11:0] apb_addr,
  input  wire [31:0] apb_wdata,
  output wire [31:0] apb_rdata,
  output wire        apb_ready,
  output wire        apb_slverr,

  // SCAN
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [8:0]  scan_in,
  output wire [8:0]  scan_out
);

  // The flow stitches the chains and drives scan_out, so the RTL leaves
  // scan_en and scan_in open.
  assign scan_out = 9'd0;
  wire unused_scan = ^{scan_en, scan_in};

  // RESETS
  wire rst_core_n;
  wire rst_library_n;
  wire rst_apb_n;

  sync_reset u_sync_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  // The library writer sees the core reset 9 or 10 clk edges late, so a
  // word that it has begun is written whole before it stops.
  reset_delay #(
    .STAGES (8)
  ) u_delay_rst_library (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_library_n)
  );

  sync_reset u_sync_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (rst_apb_n)
  );

  // CONFIGURATION AND STATUS
  wire [9:0]  config_nom;
  wire [6:0]  config_cand_base;
  wire [4:0]  config_cand_count;
  wire [7:0]  config_thr_rel;
  wire [10:0] config_thr_abs;
  wire [2:0]  config_kp;
  wire [2:0]  config_ki;
  wire [3:0]  config_sb_shift;
  wire [10:0] config_burst_length;
  wire [1:0]  config_passes;
  wire [15:0] slots_done;
  wire [15:0] slots_short;
  wire [15:0] slots_aborted;

  wire        library_request;
  wire        library_write;
  wire [9:0]  library_address;
  wire [7:0]  library_write_data;
  wire        library_done;
  wire [7:0]  library_read_data;

  apb_regs #(
    .CORR_LANES (CORR_LANES)
  ) u_apb_regs (
    .pclk                (pclk),
    .rst_apb_n           (rst_apb_n),
    .apb_sel             (apb_sel),
    .apb_enable          (apb_enable),
    .apb_write           (apb_write),
    .apb_addr            (apb_addr),
    .apb_wdata           (apb_wdata),
    .apb_rdata           (apb_rdata),
    .apb_ready           (apb_ready),
    .apb_slverr          (apb_slverr),
    .clk                 (clk),
    .rst_core_n          (rst_core_n),
    .rst_library_n       (rst_library_n),
    .config_nom          (config_nom),
    .config_cand_base    (config_cand_base),
    .config_cand_count   (config_cand_count),
    .config_thr_rel      (config_thr_rel),
    .config_thr_abs      (config_thr_abs),
    .config_kp           (config_kp),
    .config_ki           (config_ki),
    .config_sb_shift     (config_sb_shift),
    .config_burst_length (config_burst_length),
    .config_passes       (config_passes),
    .slots_done          (slots_done),
    .slots_short         (slots_short),
    .slots_aborted       (slots_aborted),
    .library_request     (library_request),
    .library_write       (library_write),
    .library_address     (library_address),
    .library_write_data  (library_write_data),
    .library_done        (library_done),
    .library_read_data   (library_read_data)
  );

  // INGRESS
  wire        fill_buffer;
  wire [1:0]  buffer_free;
  wire        slot_complete;
  wire        write_valid;
  wire        write_buffer;
  wire [10:0] write_position;
  wire [23:0] write_data;
  wire [7:0]  write_tag;
  wire        write_short;

  ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_tag        (smp_tag),
    .fill_buffer    (fill_buffer),
    .buffer_free    (buffer_free),
    .slot_complete  (slot_complete),
    .write_valid    (write_valid),
    .write_buffer   (write_buffer),
    .write_position (write_position),
    .write_data     (write_data),
    .write_tag      (write_tag),
    .write_short    (write_short)
  );

  // SLOT CONTROL
  wire        search_start;
  wire        search_abort;
  wire        search_buffer;
  wire [9:0]  search_nom;
  wire [6:0]  search_cand_base;
  wire [4:0]  search_cand_count;
  wire [7:0]  search_thr_rel;
  wire [10:0] search_thr_abs;
  wire [10:0] search_burst_length;
  wire        search_busy;
  wire        search_done;
  wire        search_found;
  wire [10:0] search_position_a;
  wire [10:0] search_position_b;
  wire [6:0]  search_pattern_a;
  wire [6:0]  search_pattern_b;
  wire [11:0] search_gain_a_re;
  wire [11:0] search_gain_a_im;
  wire [11:0] search_gain_b_re;
  wire [11:0] search_gain_b_im;
  wire [11:0] search_angle_a;
  wire [11:0] search_angle_b;
  wire [1:0]  search_gain_shift;

  wire        lane_start;
  wire        lane_buffer;
  wire [10:0] lane_position_a;
  wire [10:0] lane_position_b;
  wire [6:0]  lane_pattern_a;
  wire [6:0]  lane_pattern_b;
  wire [11:0] lane_gain_a_re;
  wire [11:0] lane_gain_a_im;
  wire [11:0] lane_gain_b_re;
  wire [11:0] lane_gain_b_im;
  wire [11:0] lane_angle_a;
  wire [11:0] lane_angle_b;
  wire [1:0]  lane_gain_shift;
  wire [10:0] lane_burst_length;
  wire [1:0]  lane_passes;
  wire [2:0]  lane_kp;
  wire [2:0]  lane_ki;
  wire [3:0]  lane_sb_shift;
  wire        lane_busy;
  wire        lane_done;
  wire [7:0]  slot_tag;

  slot_ctrl u_slot_ctrl (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .fill_buffer         (fill_buffer),
    .buffer_free         (buffer_free),
    .slot_complete       (slot_complete),
    .write_valid         (write_valid),
    .write_buffer        (write_buffer),
    .write_position      (write_position),
    .write_tag           (write_tag),
    .write_short         (write_short),
    .config_nom          (config_nom),
    .config_cand_base    (config_cand_base),
    .config_cand_count   (config_cand_count),
    .config_thr_rel      (config_thr_rel),
    .config_thr_abs      (config_thr_abs),
    .config_kp           (config_kp),
    .config_ki           (config_ki),
    .config_sb_shift     (config_sb_shift),
    .config_burst_length (config_burst_length),
    .config_passes       (config_passes),
    .search_start        (search_start),
    .search_abort        (search_abort),
    .search_buffer       (search_buffer),
    .search_nom          (search_nom),
    .search_cand_base    (search_cand_base),
    .search_cand_count   (search_cand_count),
    .search_thr_rel      (search_thr_rel),
    .search_thr_abs      (search_thr_abs),
    .search_burst_length (search_burst_length),
    .search_busy         (search_busy),
    .search_done         (search_done),
    .search_found        (search_found),
    .search_position_a   (search_position_a),
    .search_position_b   (search_position_b),
    .search_pattern_a    (search_pattern_a),
    .search_pattern_b    (search_pattern_b),
    .search_gain_a_re    (search_gain_a_re),
    .search_gain_a_im    (search_gain_a_im),
    .search_gain_b_re    (search_gain_b_re),
    .search_gain_b_im    (search_gain_b_im),
    .search_angle_a      (search_angle_a),
    .search_angle_b      (search_angle_b),
    .search_gain_shift   (search_gain_shift),
    .lane_start          (lane_start),
    .lane_buffer         (lane_buffer),
    .lane_position_a     (lane_position_a),
    .lane_position_b     (lane_position_b),
    .lane_pattern_a      (lane_pattern_a),
    .lane_pattern_b      (lane_pattern_b),
    .lane_gain_a_re      (lane_gain_a_re),
    .lane_gain_a_im      (lane_gain_a_im),
    .lane_gain_b_re      (lane_gain_b_re),
    .lane_gain_b_im      (lane_gain_b_im),
    .lane_angle_a        (lane_angle_a),
    .lane_angle_b        (lane_angle_b),
    .lane_gain_shift     (lane_gain_shift),
    .lane_burst_length   (lane_burst_length),
    .lane_passes         (lane_passes),
    .lane_kp             (lane_kp),
    .lane_ki             (lane_ki),
    .lane_sb_shift       (lane_sb_shift),
    .lane_busy           (lane_busy),
    .lane_done           (lane_done),
    .slot_tag            (slot_tag),
    .slots_done          (slots_done),
    .slots_short         (slots_short),
    .slots_aborted       (slots_aborted)
  );

  // SLOT BUFFERS
  wire        search_read_valid;
  wire [10:0] search_read_position;
  wire [23:0] search_read_data;
  wire        lane_a_read_valid;
  wire [10:0] lane_a_read_position;
  wire        lane_b_read_valid;
  wire [10:0] lane_b_read_position;
  wire [23:0] lane_a_read_data;
  wire [23:0] lane_b_read_data;

  slot_buffer u_slot_buffer (
    .clk                  (clk),
    .rst_n                (rst_core_n),
    .write_valid          (write_valid),
    .write_buffer         (write_buffer),
    .write_position       (write_position),
    .write_data           (write_data),
    .search_read_valid    (search_read_valid),
    .search_read_buffer   (search_buffer),
    .search_read_position (search_read_position),
    .search_read_data     (search_read_data),
    .lane_read_buffer     (lane_buffer),
    .lane_a_read_valid    (lane_a_read_valid),
    .lane_a_read_position (lane_a_read_position),
    .lane_b_read_valid    (lane_b_read_valid),
    .lane_b_read_position (lane_b_read_position),
    .lane_a_read_data     (lane_a_read_data),
    .lane_b_read_data     (lane_b_read_data)
  );

  // PATTERN LIBRARY
  wire        search_load_request;
  wire [6:0]  search_load_pattern;
  wire        load_request_a;
  wire [6:0]  load_pattern_a;
  wire        load_request_b;
  wire [6:0]  load_pattern_b;
  wire [2:0]  load_done;
  wire [63:0] load_data;

  pattern_lib u_pattern_lib (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .rst_library_n      (rst_library_n),
    .library_request    (library_request),
    .library_write      (library_write),
    .library_address    (library_address),
    .library_write_data (library_write_data),
    .library_done       (library_done),
    .library_read_data  (library_read_data),
    .load_request       ({load_request_b, load_request_a, search_load_request}),
    .load_pattern_0     (search_load_pattern),
    .load_pattern_1     (load_pattern_a),
    .load_pattern_2     (load_pattern_b),
    .load_done          (load_done),
    .load_data          (load_data)
  );

  // SEARCH AND ESTIMATION
  search_engine #(
    .CORR_LANES (CORR_LANES)
  ) u_search (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .start         (search_start),
    .abort         (search_abort),
    .nom           (search_nom),
    .cand_base     (search_cand_base),
    .cand_count    (search_cand_count),
    .thr_rel       (search_thr_rel),
    .thr_abs       (search_thr_abs),
    .burst_length  (search_burst_length),
    .busy          (search_busy),
    .done          (search_done),
    .found         (search_found),
    .position_a    (search_position_a),
    .position_b    (search_position_b),
    .pattern_a     (search_pattern_a),
    .pattern_b     (search_pattern_b),
    .gain_a_re     (search_gain_a_re),
    .gain_a_im     (search_gain_a_im),
    .gain_b_re     (search_gain_b_re),
    .gain_b_im     (search_gain_b_im),
    .angle_a       (search_angle_a),
    .angle_b       (search_angle_b),
    .gain_shift    (search_gain_shift),
    .read_valid    (search_read_valid),
    .read_position (search_read_position),
    .read_data     (search_read_data),
    .load_request  (search_load_request),
    .load_pattern  (search_load_pattern),
    .load_done     (load_done[0]),
    .load_data     (load_data)
  );

  // CANCELLATION LANES
  wire        beat_valid;
  wire [23:0] beat_data;
  wire        beat_last;
  wire [5:0]  egress_free;

  lane_engine u_lanes (
    .clk                  (clk),
    .rst_n                (rst_core_n),
    .test_mode            (test_mode),
    .start                (lane_start),
    .position_a           (lane_position_a),
    .position_b           (lane_position_b),
    .pattern_a            (lane_pattern_a),
    .pattern_b            (lane_pattern_b),
    .gain_a_re            (lane_gain_a_re),
    .gain_a_im            (lane_gain_a_im),
    .gain_b_re            (lane_gain_b_re),
    .gain_b_im            (lane_gain_b_im),
    .angle_a              (lane_angle_a),
    .angle_b              (lane_angle_b),
    .gain_shift           (lane_gain_shift),
    .burst_length         (lane_burst_length),
    .passes               (lane_passes),
    .kp                   (lane_kp),
    .ki                   (lane_ki),
    .sb_shift             (lane_sb_shift),
    .busy                 (lane_busy),
    .done                 (lane_done),
    .lane_a_read_valid    (lane_a_read_valid),
    .lane_a_read_position (lane_a_read_position),
    .lane_b_read_valid    (lane_b_read_valid),
    .lane_b_read_position (lane_b_read_position),
    .lane_a_read_data     (lane_a_read_data),
    .lane_b_read_data     (lane_b_read_data),
    .load_request_a       (load_request_a),
    .load_pattern_a       (load_pattern_a),
    .load_done_a          (load_done[1]),
    .load_request_b       (load_request_b),
    .load_pattern_b       (load_pattern_b),
    .load_done_b          (load_done[2]),
    .load_data            (load_data),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .egress_free          (egress_free)
  );

  // EGRESS
  egress u_egress (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .slot_tag    (slot_tag),
    .egress_free (egress_free),
    .sb_valid    (sb_valid),
    .sb_ready    (sb_ready),
    .sb_data     (sb_data),
    .sb_last     (sb_last),
    .sb_tag      (sb_tag)
  );

endmodule
