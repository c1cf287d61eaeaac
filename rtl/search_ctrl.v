// Search sequencing: pattern loads, sample rounds of both searches, peak hand-over and the LS starts.
module search_ctrl #(
  parameter CORR_LANES = 2
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     start,
  input  wire                     abort,
  input  wire [9:0]               nom,
  input  wire [6:0]               cand_base,
  input  wire [4:0]               cand_count,
  output wire                     busy,
  output reg                      done,
  output reg                      found,

  // STREAM READS
  output wire                     read_valid,
  output reg  [10:0]              read_position,

  // LOAD PORT
  output reg                      load_request,
  output reg  [6:0]               load_pattern,
  input  wire                     load_done,

  // RESIDUAL TRACKER AND LINE
  output reg                      residual_select,
  output reg                      tracker_clock_enable,
  output reg                      tracker_gain_load,
  output wire                     tracker_sample_valid,
  output wire                     tracker_save,
  output wire                     tracker_restore,
  output wire                     copy_take,
  output reg                      copy_restore,

  // ONSET
  output wire                     onset_clear,
  output wire [7:0]               onset_term_offset,
  input  wire                     onset_found,
  input  wire [7:0]               range_first,
  input  wire [7:0]               range_last,

  // CORRELATOR LANES
  output reg                      line_clock_enable,
  output reg  [CORR_LANES-1:0]    lane_clock_enable,
  output wire [CORR_LANES-1:0]    pattern_load,
  output reg                      round_start,
  output wire                     peak_update,
  output reg  [7:0]               peak_offset,
  output wire                     peak_first,
  output wire                     peak_last,
  input  wire [CORR_LANES-1:0]    lane_best_valid,
  input  wire [CORR_LANES*11-1:0] lane_best_magnitude,
  input  wire [CORR_LANES*8-1:0]  lane_best_offset,
  input  wire [CORR_LANES-1:0]    lane_second_valid,
  input  wire [CORR_LANES*11-1:0] lane_second_magnitude,
  input  wire [CORR_LANES*8-1:0]  lane_second_offset,

  // PEAK PAIRING
  output reg                      pair_clear,
  output wire                     pair_hold,
  output wire                     floor_valid,
  output reg                      entry_valid,
  output reg  [10:0]              entry_magnitude,
  output reg  [7:0]               entry_offset,
  output reg  [6:0]               entry_pattern,
  input  wire                     first_found,
  input  wire                     f2_found,
  input  wire [6:0]               f2_pattern,
  input  wire                     pair_found,
  input  wire [7:0]               pair_offset_a,
  input  wire [7:0]               pair_offset_b,
  input  wire [6:0]               pair_pattern_a,
  input  wire [6:0]               pair_pattern_b,

  // LS ESTIMATOR
  output reg                      ls_clock_enable,
  output reg                      ls_start,
  output reg                      ls_gain_start,
  output wire [10:0]              ls_position_a,
  output wire [10:0]              ls_position_b,
  output wire                     ls_symbols_load_a,
  output wire                     ls_symbols_load_b,
  input  wire                     ls_done,
  input  wire                     ls_found
);

  localparam LANES = CORR_LANES;
  localparam DIRECT_DELAY = 5;         // read request to the line's head, first search
  localparam RESIDUAL_DELAY = 8;       // the same through the tracker's three stages
  localparam DATA_DELAY = 4;           // read request to the read data
  localparam LANE_DELAY = 3;           // tap cycle to peak update

  // The gain pass reads tP + 2m in the 32 cycles after its start, and both half sums
  // are complete 38 cycles after it. The residual pass's first read comes three cycles
  // before that, because the tracker needs the gain only when that sample reaches its
  // rebuild. gain_timer is k - 1 in cycle k after the start.
  localparam [5:0] GAIN_READS_END = 6'd33;   // the residual launch, 34 cycles after the start
  localparam [5:0] GAIN_SUMS_END = 6'd37;    // the tracker's gain load follows, 39 cycles after it

  localparam [7:0] LAST_SAMPLE = 8'd255;     // reads NOM-96 to NOM+159
  localparam [7:0] LAST_POSITION = 8'd192;   // positions NOM-96 to NOM+96
  localparam [7:0] FIRST_TAP = 8'd63;
  localparam [31:0] LANE_COUNT = LANES;
  localparam [31:0] ENTRY_COUNT = 2 * LANES;
  localparam [1:0] LAST_LANE = LANE_COUNT[1:0] - 2'd1;
  localparam [2:0] LAST_ENTRY = ENTRY_COUNT[2:0] - 3'd1;
  localparam [4:0] ROUND_STEP = LANE_COUNT[4:0];

  // A residual round starts its reads five cycles before the previous round's entries
  // end, so that its restored line meets the lanes two cycles after their pattern
  // switch. These are the stream indices at which the next round may start.
  localparam [8:0] OFFLOAD_LEAD = 9'd2 * LANE_COUNT[8:0];
  localparam [8:0] PASS_LAST = 9'd261 + OFFLOAD_LEAD;
  localparam [8:0] ROUND_LAST = 9'd5 + OFFLOAD_LEAD;

  localparam [2:0] IDLE      = 3'd0;
  localparam [2:0] SEARCH    = 3'd1;
  localparam [2:0] PAIR      = 3'd2;
  localparam [2:0] LS_LOAD_A = 3'd3;
  localparam [2:0] LS_LOAD_B = 3'd4;
  localparam [2:0] LS_START  = 3'd5;
  localparam [2:0] LS_RUN    = 3'd6;
  localparam [2:0] RESIDUAL  = 3'd7;

  localparam [2:0] TARGET_LS_A = 3'd4;
  localparam [2:0] TARGET_LS_B = 3'd5;

  reg  [2:0] state;
  reg        joint;                    // the LS states run the joint LS, else the gain pass
  wire       launch = start && ((state == IDLE) || abort);
  wire       searching = (state == SEARCH);
  wire       residual = (state == RESIDUAL);
  reg  [5:0] gain_timer;
  reg        gain_running;             // the LS runs the gain pass
  reg        gain_flow;                // the gain pass has started in this search
  reg        f2_loading;               // F2's pattern is still to reach the LS
  wire       residual_launch = (state == LS_RUN) && !joint && gain_flow && (gain_timer >= GAIN_READS_END)
                               && !f2_loading && !abort;

  assign busy = (state != IDLE);

  // LOAD PORT
  // A load under way at an abort or a new start keeps its request until its done
  // arrives, and its data are dropped, so a later load can never take that done as
  // its own. The request is low in the cycle after every done.

  reg        load_live;
  reg  [2:0] load_target;
  reg        load_phase;
  reg  [1:0] load_lane;
  reg  [4:0] load_base;
  wire       load_free = !load_request;
  wire       load_arrived = load_done && load_live;
  wire [4:0] load_candidate = load_base + {3'd0, load_lane};
  wire       f2_load = (state == LS_RUN) && !joint && f2_loading;
  wire       ls_loading = (state == LS_LOAD_A) || (state == LS_LOAD_B) || f2_load;
  wire       lane_load_issue = busy && !ls_loading && load_phase && load_free;
  wire       ls_load_issue = ls_loading && load_free && !load_live;
  wire       load_issue = (lane_load_issue || ls_load_issue) && !abort;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      load_live <= 1'b0;
    end else begin
      if (load_done) begin
        load_request <= 1'b0;
        load_live <= 1'b0;
      end else if (load_issue) begin
        load_request <= 1'b1;
        load_live <= 1'b1;
      end else if (abort || launch) begin
        load_live <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (load_issue) begin
      if (state == LS_LOAD_A) begin
        load_pattern <= pair_pattern_a;
        load_target <= TARGET_LS_A;
      end else if (state == LS_LOAD_B) begin
        load_pattern <= pair_pattern_b;
        load_target <= TARGET_LS_B;
      end else if (f2_load) begin
        load_pattern <= f2_pattern;
        load_target <= TARGET_LS_B;
      end else begin
        load_pattern <= cand_base + {2'd0, load_candidate};
        load_target <= {1'b0, load_lane};
      end
    end
  end

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane_load
      assign pattern_load[l] = load_arrived && (load_target == l);
    end
  endgenerate

  assign ls_symbols_load_a = load_arrived && (load_target == TARGET_LS_A);
  assign ls_symbols_load_b = load_arrived && (load_target == TARGET_LS_B);

  // ROUNDS
  // A round is named by its first candidate index. The next round's patterns load
  // into the lanes' second pattern registers while the current round reads, and the
  // lanes switch patterns once the previous round's peaks have been handed over.
  // In the first search the line refills for 63 cycles at every round, which covers
  // the hand-over. Once the first search's last round has switched in, the loader
  // wraps to round 0 and loads the residual pass's patterns, which stay waiting until
  // the second search starts.

  reg        next_ready;      // load_base is loaded and waits for the lanes
  reg        preloaded;       // load_base has wrapped to the second search
  reg        lanes_busy;      // the lanes hold a round not yet handed over
  reg  [4:0] stream_base;     // next round to read
  reg        stream_active;
  reg        stream_short;    // the stream is a residual round after the residual pass
  reg  [8:0] stream_index;
  reg  [8:0] stream_end;
  reg  [4:0] offload_base;    // round held by the lanes
  reg        offload_active;
  reg  [2:0] offload_index;
  reg        line_restored;   // the line has been restored, so the rounds are short
  reg  [1:0] choose_pipe;
  reg  [3:0] load_age;        // cycles since the last load was issued, less one
  reg        load_late;       // a short round was dropped and waits for its patterns

  // A round's patterns can switch in the cycle that its last load arrives.
  wire [7:0] range_span = range_last - range_first;
  wire       load_lane_last = (load_lane == LAST_LANE) || (load_candidate + 5'd1 >= cand_count);
  wire       load_complete = load_phase && load_arrived && load_lane_last;
  wire       round_loaded = next_ready || load_complete;
  wire       swap = round_loaded && !lanes_busy && ((searching && !preloaded) || residual);
  wire [4:0] load_base_next = load_base + ROUND_STEP;
  wire       load_wrap = searching && (load_base_next >= cand_count);
  wire [4:0] load_base_swapped = load_wrap ? 5'd0 : load_base_next;
  wire       stream_last = stream_active && (stream_index == stream_end);

  // A short round may start its reads while its last pattern is still loading. Its
  // restored line meets the lanes eight cycles after the start, and a load issued five
  // cycles before the start has arrived two cycles before that, since the library
  // answers 11 cycles after the issue. If the patterns have still not switched in one
  // cycle before the line would be restored, the round is dropped and read again once
  // they have.
  wire       load_nearly = load_phase && load_lane_last && load_live && (load_age >= 4'd4) && !load_late;
  wire       short_next = residual && (stream_base != 5'd0);
  wire [4:0] stream_round = stream_base - ROUND_STEP;
  wire       stream_drop = stream_active && stream_short && (stream_index == 9'd5) && (load_base == stream_round) && !swap;
  wire       stream_go = (searching || (residual && ((stream_base == 5'd0) || onset_found)))
                         && (!stream_active || stream_last)
                         && (stream_base < cand_count)
                         && ((stream_base != load_base) || round_loaded || (short_next && load_nearly));
  wire       round_end;
  wire       offload_last = offload_active && (offload_index == LAST_ENTRY);
  wire [4:0] offload_base_next = offload_base + ROUND_STEP;
  wire       rounds_done = offload_last && ((offload_base_next >= cand_count) || (residual && !onset_found));

  assign read_valid = stream_active && (stream_short ? (stream_index < {1'b0, range_span}) : (stream_index <= {1'b0, LAST_SAMPLE}));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_base <= 5'd0;
      load_lane <= 2'd0;
      load_phase <= 1'b0;
      next_ready <= 1'b0;
      preloaded <= 1'b0;
      lanes_busy <= 1'b0;
      stream_base <= 5'd0;
      stream_active <= 1'b0;
      stream_short <= 1'b0;
      stream_index <= 9'd0;
      offload_base <= 5'd0;
      offload_active <= 1'b0;
      offload_index <= 3'd0;
      load_age <= 4'd0;
      load_late <= 1'b0;
    end else if (abort || launch || !busy) begin
      load_base <= 5'd0;
      load_lane <= 2'd0;
      load_phase <= 1'b0;
      next_ready <= 1'b0;
      preloaded <= 1'b0;
      lanes_busy <= 1'b0;
      stream_base <= 5'd0;
      stream_active <= 1'b0;
      stream_short <= 1'b0;
      stream_index <= 9'd0;
      offload_base <= 5'd0;
      offload_active <= 1'b0;
      offload_index <= 3'd0;
      load_age <= 4'd0;
      load_late <= 1'b0;
    end else begin
      // loads of one round, lane by lane
      if (load_issue)
        load_age <= 4'd0;
      else if (load_age != 4'd15)
        load_age <= load_age + 4'd1;

      if (!load_phase && !next_ready && (load_base < cand_count)) begin
        load_phase <= 1'b1;
        load_lane <= 2'd0;
      end else if (load_phase && load_arrived) begin
        if (load_lane_last) begin
          load_phase <= 1'b0;
          next_ready <= 1'b1;
        end else begin
          load_lane <= load_lane + 2'd1;
        end
      end

      // pattern switch, and the next round's loads from the following cycle
      if (swap) begin
        next_ready <= 1'b0;
        lanes_busy <= 1'b1;
        load_base <= load_base_swapped;
        load_phase <= (load_base_swapped < cand_count);
        load_lane <= 2'd0;
        load_late <= 1'b0;
        if (load_wrap)
          preloaded <= 1'b1;
      end

      // sample reads
      if (residual_launch) begin
        stream_base <= 5'd0;
        stream_active <= 1'b0;
        stream_short <= 1'b0;
      end else if (stream_drop) begin
        stream_active <= 1'b0;
        stream_base <= stream_round;
        load_late <= 1'b1;
      end else if (stream_go) begin
        stream_active <= 1'b1;
        stream_index <= 9'd0;
        stream_base <= stream_base + ROUND_STEP;
        stream_short <= residual && (stream_base != 5'd0);
        if (!residual)
          stream_end <= {1'b0, LAST_SAMPLE};
        else if (stream_base == 5'd0)
          stream_end <= PASS_LAST;
        else
          stream_end <= {1'b0, range_span} + ROUND_LAST;
      end else if (stream_active) begin
        stream_active <= !stream_last;
        stream_index <= stream_index + 9'd1;
      end

      // peak hand-over
      if (residual_launch) begin
        offload_active <= 1'b0;
        offload_base <= 5'd0;
        preloaded <= 1'b0;
      end else if (round_end) begin
        offload_active <= 1'b1;
        offload_index <= 3'd0;
      end else if (offload_active) begin
        offload_index <= offload_index + 3'd1;
        if (offload_last) begin
          offload_active <= 1'b0;
          offload_base <= offload_base_next;
          lanes_busy <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      round_start <= 1'b0;
    else
      round_start <= swap && !abort;
  end

  always @(posedge clk) begin
    if (stream_go) begin
      if (residual && (stream_base != 5'd0))
        read_position <= {1'b0, nom} + {3'd0, range_first} - 11'd32;
      else
        read_position <= {1'b0, nom} - 11'd96;
    end else if (read_valid) begin
      read_position <= read_position + 11'd1;
    end
  end

  // LINE TIMING
  // head_index counts the samples that reach the head of the line in a full pass. A
  // head sample with index 63 or more completes the taps of position index - 63. In
  // a short round the restored line holds position lo, and every sample read adds the
  // next position.

  reg  [RESIDUAL_DELAY-1:0] read_pipe;
  reg  [LANE_DELAY-1:0]     tap_pipe;
  reg  [LANE_DELAY-2:0]     restore_pipe;
  reg                       restore_tap;
  reg  [7:0]                head_index;
  reg  [7:0]                data_index;
  reg  [8:0]                floor_count;
  wire                      head_valid = residual_select ? read_pipe[RESIDUAL_DELAY-1] : read_pipe[DIRECT_DELAY-1];
  wire                      tap_valid = line_restored ? (head_valid || restore_tap) : (head_valid && (head_index >= FIRST_TAP));
  wire                      peak_stage = tap_pipe[LANE_DELAY-1];
  wire [7:0]                window_first = residual_select ? range_first : 8'd0;
  wire [7:0]                window_last = residual_select ? range_last : LAST_POSITION;
  wire                      in_range = !residual_select || (onset_found && (peak_offset >= range_first) && (peak_offset <= range_last));
  wire                      pipe_clear = abort || launch || residual_launch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= {RESIDUAL_DELAY{1'b0}};
      tap_pipe <= {LANE_DELAY{1'b0}};
      restore_pipe <= {(LANE_DELAY-1){1'b0}};
      restore_tap <= 1'b0;
      line_restored <= 1'b0;
      head_index <= 8'd0;
      data_index <= 8'd0;
      floor_count <= 9'd0;
      peak_offset <= 8'd0;
    end else if (pipe_clear) begin
      read_pipe <= {RESIDUAL_DELAY{1'b0}};
      tap_pipe <= {LANE_DELAY{1'b0}};
      restore_pipe <= {(LANE_DELAY-1){1'b0}};
      restore_tap <= 1'b0;
      line_restored <= 1'b0;
      head_index <= 8'd0;
      data_index <= 8'd0;
      floor_count <= 9'd0;
      peak_offset <= 8'd0;
    end else begin
      read_pipe <= stream_drop ? {RESIDUAL_DELAY{1'b0}} : {read_pipe[RESIDUAL_DELAY-2:0], read_valid};
      tap_pipe <= {tap_pipe[LANE_DELAY-2:0], tap_valid};
      restore_tap <= copy_restore;
      restore_pipe <= {restore_pipe[LANE_DELAY-3:0], restore_tap};
      if (copy_restore)
        line_restored <= 1'b1;
      if (head_valid && !line_restored)
        head_index <= head_index + 8'd1;
      if (tracker_sample_valid && !stream_short)
        data_index <= data_index + 8'd1;
      if (floor_valid)
        floor_count <= floor_count + 9'd1;
      if (restore_pipe[LANE_DELAY-2])
        peak_offset <= range_first;
      else if (peak_stage)
        peak_offset <= (peak_offset == LAST_POSITION) ? 8'd0 : peak_offset + 8'd1;
    end
  end

  assign peak_update = peak_stage && in_range;
  assign peak_first = (peak_offset == window_first);
  assign peak_last = (peak_offset == window_last);
  assign round_end = peak_stage && (peak_offset == (line_restored ? range_last : LAST_POSITION));
  assign floor_valid = head_valid && !floor_count[8] && !line_restored;

  // SAVED STATE
  // The line is copied when position lo completes. The tracker's registers are taken
  // three cycles earlier, when sample lo+64 is its input, because its stages then
  // hold samples lo+61 to lo+63 and every effect of them that later samples see. A
  // short round restores the tracker when its first read returns and the line three
  // cycles later, so the lanes meet position lo and then lo+1 from the residual.

  wire [8:0] save_index = {1'b0, range_first} + 9'd64;

  assign onset_clear = residual_launch;
  assign onset_term_offset = floor_count[7:0];
  assign tracker_sample_valid = read_pipe[DATA_DELAY-1];
  assign tracker_save = residual && onset_found && tracker_sample_valid && !stream_short && ({1'b0, data_index} == save_index);
  assign tracker_restore = stream_active && stream_short && (stream_index == 9'd3);
  assign copy_take = residual && onset_found && head_valid && !line_restored && (head_index == range_first + FIRST_TAP);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      copy_restore <= 1'b0;
    else
      copy_restore <= stream_active && stream_short && (stream_index == 9'd5) && !stream_drop && !abort;
  end

  // ENTRIES FOR THE PAIRING
  // b1 then b2 of each lane in lane order, which is candidate order.

  wire [1:0] offload_lane = offload_index[2:1];
  wire       offload_second = offload_index[0];
  wire [4:0] offload_candidate = offload_base + {3'd0, offload_lane};
  integer    k;

  always @(*) begin
    entry_valid = 1'b0;
    entry_magnitude = 11'd0;
    entry_offset = 8'd0;
    for (k = 0; k < LANES; k = k + 1) begin
      if (offload_lane == k[1:0]) begin
        if (offload_second) begin
          entry_valid = lane_second_valid[k];
          entry_magnitude = lane_second_magnitude[11*k +: 11];
          entry_offset = lane_second_offset[8*k +: 8];
        end else begin
          entry_valid = lane_best_valid[k];
          entry_magnitude = lane_best_magnitude[11*k +: 11];
          entry_offset = lane_best_offset[8*k +: 8];
        end
      end
    end
    entry_valid = entry_valid && offload_active && (searching || residual) && (offload_candidate < cand_count);
    entry_pattern = cand_base + {2'd0, offload_candidate};
  end

  // SEQUENCE
  // The first pairing's last entry reaches the pair registers one cycle after it
  // enters, and the choice of P2 one cycle after that.

  reg pair_settled;
  wire choice_ready = choose_pipe[1];

  assign pair_hold = (state == PAIR) && pair_settled && first_found && !abort;
  assign ls_position_a = {1'b0, nom} - 11'd96 + {3'd0, pair_offset_a};
  assign ls_position_b = {1'b0, nom} - 11'd96 + {3'd0, pair_offset_b};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      joint <= 1'b0;
      done <= 1'b0;
      found <= 1'b0;
      pair_clear <= 1'b0;
      pair_settled <= 1'b0;
      choose_pipe <= 2'b00;
      gain_timer <= 6'd0;
      gain_running <= 1'b0;
      gain_flow <= 1'b0;
      f2_loading <= 1'b0;
      ls_start <= 1'b0;
      ls_gain_start <= 1'b0;
      residual_select <= 1'b0;
      tracker_gain_load <= 1'b0;
    end else begin
      done <= 1'b0;
      pair_clear <= 1'b0;
      ls_start <= 1'b0;
      ls_gain_start <= 1'b0;
      tracker_gain_load <= 1'b0;
      choose_pipe <= {choose_pipe[0], residual && rounds_done && !abort && !launch};
      if (ls_gain_start)
        gain_timer <= 6'd0;
      else if (gain_flow && (gain_timer != 6'd63))
        gain_timer <= gain_timer + 6'd1;
      if (ls_gain_start)
        gain_running <= 1'b1;
      else if (ls_done || abort || launch)
        gain_running <= 1'b0;
      if (ls_gain_start)
        gain_flow <= 1'b1;
      else if (abort || launch || (state == IDLE))
        gain_flow <= 1'b0;
      if (gain_flow && (gain_timer == GAIN_SUMS_END) && !abort && !launch)
        tracker_gain_load <= 1'b1;
      if ((state == LS_LOAD_A) && ls_symbols_load_a && !abort && !launch)
        f2_loading <= f2_found;
      else if (ls_symbols_load_b || abort || launch)
        f2_loading <= 1'b0;
      if (launch) begin
        state <= SEARCH;
        joint <= 1'b0;
        pair_clear <= 1'b1;
        residual_select <= 1'b0;
      end else if (abort) begin
        state <= IDLE;
        residual_select <= 1'b0;
      end else begin
        case (state)
          SEARCH: begin
            pair_settled <= 1'b0;
            if (rounds_done)
              state <= PAIR;
          end
          PAIR: begin
            pair_settled <= 1'b1;
            if (pair_settled) begin
              if (first_found) begin
                state <= LS_LOAD_A;
              end else begin
                state <= IDLE;
                done <= 1'b1;
                found <= 1'b0;
              end
            end
          end
          // A lane load may still be under way when these states begin. The gain pass
          // starts as soon as P1's pattern arrives.
          LS_LOAD_A: begin
            if (ls_symbols_load_a) begin
              state <= LS_RUN;
              ls_gain_start <= 1'b1;
            end
          end
          LS_LOAD_B: begin
            if (ls_symbols_load_b)
              state <= LS_START;
          end
          LS_START: begin
            ls_start <= 1'b1;
            state <= LS_RUN;
          end
          LS_RUN: begin
            if (joint && ls_done) begin
              state <= IDLE;
              done <= 1'b1;
              found <= ls_found;
            end else if (residual_launch) begin
              state <= RESIDUAL;
              residual_select <= 1'b1;
            end
          end
          RESIDUAL: begin
            if (choice_ready) begin
              residual_select <= 1'b0;
              if (pair_found) begin
                state <= LS_LOAD_B;
                joint <= 1'b1;
              end else begin
                state <= IDLE;
                done <= 1'b1;
                found <= 1'b0;
              end
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

  // CLOCK GATE ENABLES
  // Every enable is a register, so it is stable while the gate latch is open. A lane
  // stays clocked while the round held in it or any later round uses it, and while
  // the loader fills it.

  // The LS and lane gates stay open during reset, so that the registers
  // behind them see clock edges and reset whatever state they started in.
  wire ls_next = (state == LS_LOAD_A) || (state == LS_LOAD_B) || (state == LS_START) || ((state == LS_RUN) && !ls_done)
                 || (gain_running && !ls_done);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_clock_enable <= 1'b0;
      tracker_clock_enable <= 1'b0;
      ls_clock_enable <= 1'b1;
    end else begin
      line_clock_enable <= launch || ((searching || residual || residual_launch) && !abort);
      tracker_clock_enable <= !launch && !abort && ((gain_flow && !joint && (state == LS_RUN)) || (residual && !choice_ready));
      ls_clock_enable <= !launch && !abort && ((pair_hold) || (residual && choice_ready && pair_found) || ls_next);
    end
  end

  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane_gate
      localparam [4:0] LANE_INDEX = l;
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          lane_clock_enable[l] <= 1'b1;
        else if (launch)
          lane_clock_enable[l] <= (LANE_INDEX < cand_count);
        else
          lane_clock_enable[l] <= !abort && busy && !joint
                                  && ((((searching || residual) && !residual_launch) && (offload_base + LANE_INDEX < cand_count))
                                      || (residual_launch && (LANE_INDEX < cand_count))
                                      || (load_phase && (load_base + LANE_INDEX < cand_count)));
      end
    end
  endgenerate

endmodule
