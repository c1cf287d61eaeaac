// Slot control: buffer states, configuration snapshots, search and pass starts, outcome counters.
module slot_ctrl (
  input  wire        clk,
  input  wire        rst_n,

  // INGRESS
  output reg         fill_buffer,
  output wire [1:0]  buffer_free,
  input  wire        slot_complete,
  input  wire        write_valid,
  input  wire        write_buffer,
  input  wire [10:0] write_position,
  input  wire [7:0]  write_tag,
  input  wire        write_short,

  // CONFIGURATION REGISTERS
  input  wire [9:0]  config_nom,
  input  wire [6:0]  config_cand_base,
  input  wire [4:0]  config_cand_count,
  input  wire [7:0]  config_thr_rel,
  input  wire [10:0] config_thr_abs,
  input  wire [2:0]  config_kp,
  input  wire [2:0]  config_ki,
  input  wire [3:0]  config_sb_shift,
  input  wire [10:0] config_burst_length,
  input  wire [1:0]  config_passes,

  // SEARCH ENGINE
  output reg         search_start,
  output reg         search_abort,
  output reg         search_buffer,
  output wire [9:0]  search_nom,
  output wire [6:0]  search_cand_base,
  output wire [4:0]  search_cand_count,
  output wire [7:0]  search_thr_rel,
  output wire [10:0] search_thr_abs,
  output reg  [10:0] search_burst_length,
  input  wire        search_busy,
  input  wire        search_done,
  input  wire        search_found,
  input  wire [10:0] search_position_a,
  input  wire [10:0] search_position_b,
  input  wire [6:0]  search_pattern_a,
  input  wire [6:0]  search_pattern_b,
  input  wire [11:0] search_gain_a_re,
  input  wire [11:0] search_gain_a_im,
  input  wire [11:0] search_gain_b_re,
  input  wire [11:0] search_gain_b_im,
  input  wire [11:0] search_angle_a,
  input  wire [11:0] search_angle_b,
  input  wire [1:0]  search_gain_shift,

  // LANE ENGINE
  output reg         lane_start,
  output reg         lane_buffer,
  output wire [10:0] lane_position_a,
  output wire [10:0] lane_position_b,
  output wire [6:0]  lane_pattern_a,
  output wire [6:0]  lane_pattern_b,
  output wire [11:0] lane_gain_a_re,
  output wire [11:0] lane_gain_a_im,
  output wire [11:0] lane_gain_b_re,
  output wire [11:0] lane_gain_b_im,
  output wire [11:0] lane_angle_a,
  output wire [11:0] lane_angle_b,
  output wire [1:0]  lane_gain_shift,
  output wire [10:0] lane_burst_length,
  output wire [1:0]  lane_passes,
  output wire [2:0]  lane_kp,
  output wire [2:0]  lane_ki,
  output wire [3:0]  lane_sb_shift,
  input  wire        lane_busy,
  input  wire        lane_done,

  // EGRESS AND STATUS
  output wire [7:0]  slot_tag,
  output reg  [15:0] slots_done,
  output reg  [15:0] slots_short,
  output reg  [15:0] slots_aborted
);

  localparam [1:0] BUFFER_FREE    = 2'd0;
  localparam [1:0] BUFFER_FILLING = 2'd1;
  localparam [1:0] BUFFER_FULL    = 2'd2;
  localparam [1:0] BUFFER_PASSES  = 2'd3;

  localparam [2:0] SEARCH_WAIT      = 3'd0;   // window not yet written
  localparam [2:0] SEARCH_PENDING   = 3'd1;
  localparam [2:0] SEARCH_RUNNING   = 3'd2;
  localparam [2:0] SEARCH_FOUND     = 3'd3;
  localparam [2:0] SEARCH_NOT_FOUND = 3'd4;

  localparam [10:0] LAST_POSITION = 11'd2047;
  localparam [10:0] WINDOW_END_OFFSET = 11'd158;

  localparam CONFIG_WIDTH = 64;
  localparam RESULT_WIDTH = 110;

  reg [1:0] buffer_state [0:1];
  reg [2:0] search_state [0:1];
  reg [CONFIG_WIDTH-1:0] snapshot [0:1];
  reg [RESULT_WIDTH-1:0] result [0:1];
  reg [7:0] tag [0:1];

  reg search_active;
  reg lane_active;

  // CONFIGURATION SNAPSHOT
  wire [CONFIG_WIDTH-1:0] config_word = {
    config_nom, config_cand_base, config_cand_count, config_thr_rel, config_thr_abs,
    config_kp, config_ki, config_sb_shift, config_burst_length, config_passes
  };

  // The search takes the upper 41 bits of its buffer's snapshot, the lanes
  // the lower 23 bits of theirs. Both copies are loaded at the engine's
  // start, so the buffer select never reaches the engines' logic.
  reg [40:0] search_config;
  reg [22:0] lane_config;

  assign search_nom = search_config[40:31];
  assign search_cand_base = search_config[30:24];
  assign search_cand_count = search_config[23:19];
  assign search_thr_rel = search_config[18:11];
  assign search_thr_abs = search_config[10:0];

  assign lane_kp = lane_config[22:20];
  assign lane_ki = lane_config[19:17];
  assign lane_sb_shift = lane_config[16:13];
  assign lane_burst_length = lane_config[12:2];
  assign lane_passes = lane_config[1:0];

  // SEARCH RESULTS OF THE SLOT IN PASSES
  wire [RESULT_WIDTH-1:0] search_result = {
    search_position_a, search_position_b, search_pattern_a, search_pattern_b,
    search_gain_a_re, search_gain_a_im, search_gain_b_re, search_gain_b_im,
    search_angle_a, search_angle_b, search_gain_shift
  };

  reg [RESULT_WIDTH-1:0] lane_result;
  reg [7:0]              lane_tag;

  assign lane_position_a = lane_result[109:99];
  assign lane_position_b = lane_result[98:88];
  assign lane_pattern_a = lane_result[87:81];
  assign lane_pattern_b = lane_result[80:74];
  assign lane_gain_a_re = lane_result[73:62];
  assign lane_gain_a_im = lane_result[61:50];
  assign lane_gain_b_re = lane_result[49:38];
  assign lane_gain_b_im = lane_result[37:26];
  assign lane_angle_a = lane_result[25:14];
  assign lane_angle_b = lane_result[13:2];
  assign lane_gain_shift = lane_result[1:0];

  assign slot_tag = lane_tag;

  // WRITE EVENTS PER BUFFER
  wire [1:0] slot_begin;
  wire [1:0] slot_short;
  wire [1:0] window_written;
  wire [1:0] slot_full;

  genvar index;
  generate
    for (index = 0; index < 2; index = index + 1) begin : g_event
      wire here = write_valid && (write_buffer == index);
      wire [10:0] window_end = {1'b0, snapshot[index][63:54]} + WINDOW_END_OFFSET;
      assign slot_begin[index] = here && (write_position == 11'd0);
      assign slot_short[index] = here && write_short;
      assign window_written[index] = here && (write_position == window_end);
      assign slot_full[index] = here && (write_position == LAST_POSITION);
      assign buffer_free[index] = !buffer_state[index][1];
    end
  endgenerate

  // SEARCH AND PASS STARTS
  // A start never goes to a buffer whose slot is being restarted in the same
  // cycle, because the new slot's window has not been written yet.
  wire search_idle = !search_active && !search_busy;
  wire [1:0] search_ready;
  wire [1:0] lane_ready;
  wire [1:0] release_aborted;

  generate
    for (index = 0; index < 2; index = index + 1) begin : g_start
      assign search_ready[index] = (search_state[index] == SEARCH_PENDING) && !slot_begin[index];
      assign lane_ready[index] = (buffer_state[index] == BUFFER_FULL) && (search_state[index] == SEARCH_FOUND);
      assign release_aborted[index] = (buffer_state[index] == BUFFER_FULL) && (search_state[index] == SEARCH_NOT_FOUND);
    end
  endgenerate

  wire search_go = search_idle && (search_ready != 2'b00);
  wire search_go_buffer = !search_ready[0];
  wire lane_idle = !lane_active && !lane_busy;
  wire lane_go = lane_idle && (lane_ready != 2'b00);
  wire lane_go_buffer = !lane_ready[0];

  wire search_finish = search_active && search_done;
  wire search_cut = search_active && !search_done && slot_begin[search_buffer];
  wire lane_finish = lane_active && lane_done;

  // ENGINE SETTINGS
  always @(posedge clk) begin
    if (search_go) begin
      search_config <= snapshot[search_go_buffer][63:23];
      search_burst_length <= snapshot[search_go_buffer][12:2];
    end
    if (lane_go) begin
      lane_config <= snapshot[lane_go_buffer][22:0];
      lane_result <= result[lane_go_buffer];
      lane_tag <= tag[lane_go_buffer];
    end
  end

  // CONTROL STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      search_start <= 1'b0;
      search_abort <= 1'b0;
      search_buffer <= 1'b0;
      search_active <= 1'b0;
      lane_start <= 1'b0;
      lane_buffer <= 1'b0;
      lane_active <= 1'b0;
    end else begin
      fill_buffer <= fill_buffer ^ slot_complete;

      search_start <= search_go;
      search_abort <= search_cut;
      if (search_go) begin
        search_buffer <= search_go_buffer;
        search_active <= 1'b1;
      end else if (search_finish || search_cut) begin
        search_active <= 1'b0;
      end

      lane_start <= lane_go;
      if (lane_go) begin
        lane_buffer <= lane_go_buffer;
        lane_active <= 1'b1;
      end else if (lane_finish) begin
        lane_active <= 1'b0;
      end
    end
  end

  // BUFFER STATES, SNAPSHOTS, TAGS AND RESULTS
  generate
    for (index = 0; index < 2; index = index + 1) begin : g_buffer
      wire passes_begin = lane_go && (lane_go_buffer == index);
      wire passes_end = lane_finish && (lane_buffer == index);
      wire search_begin = search_go && (search_go_buffer == index);
      wire search_end = search_finish && (search_buffer == index);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          buffer_state[index] <= BUFFER_FREE;
          search_state[index] <= SEARCH_WAIT;
        end else begin
          if (slot_begin[index]) begin
            buffer_state[index] <= BUFFER_FILLING;
          end else if (slot_full[index]) begin
            buffer_state[index] <= BUFFER_FULL;
          end else if (passes_begin) begin
            buffer_state[index] <= BUFFER_PASSES;
          end else if (release_aborted[index] || passes_end) begin
            buffer_state[index] <= BUFFER_FREE;
          end

          if (slot_begin[index]) begin
            search_state[index] <= SEARCH_WAIT;
          end else if (window_written[index]) begin
            search_state[index] <= SEARCH_PENDING;
          end else if (search_begin) begin
            search_state[index] <= SEARCH_RUNNING;
          end else if (search_end) begin
            search_state[index] <= search_found ? SEARCH_FOUND : SEARCH_NOT_FOUND;
          end
        end
      end

      always @(posedge clk) begin
        if (slot_begin[index]) begin
          snapshot[index] <= config_word;
          tag[index] <= write_tag;
        end
        if (search_end) begin
          result[index] <= search_result;
        end
      end
    end
  endgenerate

  // OUTCOME COUNTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_done <= 16'd0;
      slots_short <= 16'd0;
      slots_aborted <= 16'd0;
    end else begin
      if (lane_finish) begin
        slots_done <= slots_done + 16'd1;
      end
      if (slot_short != 2'b00) begin
        slots_short <= slots_short + 16'd1;
      end
      slots_aborted <= slots_aborted + {15'd0, release_aborted[0]} + {15'd0, release_aborted[1]};
    end
  end

endmodule
