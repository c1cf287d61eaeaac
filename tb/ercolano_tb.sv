`timescale 1ns / 1ps

module ercolano_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_NOM           = 12'h004;
  localparam logic [11:0] ADDR_CAND          = 12'h008;
  localparam logic [11:0] ADDR_THRESH        = 12'h00C;
  localparam logic [11:0] ADDR_LOOP          = 12'h010;
  localparam logic [11:0] ADDR_BURST         = 12'h014;
  localparam logic [11:0] ADDR_SLOTS_DONE    = 12'h018;
  localparam logic [11:0] ADDR_SLOTS_SHORT   = 12'h01C;
  localparam logic [11:0] ADDR_SLOTS_ABORTED = 12'h020;
  localparam logic [11:0] ADDR_INFO          = 12'h024;
  localparam logic [11:0] ADDR_LIBRARY_FIRST = 12'h400;
  localparam logic [11:0] ADDR_LIBRARY_LAST  = 12'h7FC;
  localparam logic [31:0] ID_VALUE           = 32'h4552_4331;

  // TIMING
  localparam real PCLK_HALF_NS      = 20.0;
  localparam real APB_DRIVE_NS      = 10.0;   // after the rising edge of pclk
  localparam real RESET_NS          = 200.0;
  localparam int  APB_CORE_CYCLES   = 12;
  localparam int  APB_RESET_WINDOW  = 6;      // pclk cycles after rst_n rises
  localparam int  READY_AFTER_RESET = 4;      // clk cycles after rst_n rises
  localparam int  RESET_READ_STEPS  = 50;     // 3 ns steps of rst_n across a library read
  localparam int  RESET_WRITE_STEPS = 214;    // 3 ns steps of rst_n from 160 ns before a library write's setup edge
  localparam int  TIMED_FIRST_BEAT  = 3915;   // clk cycles from sample 0 to the first beat of the timed slot
  localparam int  ANGLE_DONE_CYCLES [2] = '{3214, 3248};  // clk cycles from sample 0 to the CORDIC's done (angles A and B)
  localparam int  PROGRESS_LIMIT    = 25000;  // clk cycles
  localparam int  STATUS_WAIT       = 60000;  // clk cycles
  localparam int  DRAIN_CYCLES      = 256;
  localparam int  MAX_ERRORS        = 8;
  localparam int  SLOT_CYCLES_LIMIT = 4096;
  localparam int  SLOT_SAMPLES      = 2048;
  localparam int  MISMATCH_DIVISOR  = 3;      // a lane fails when over a third of its whole symbols disagree
  localparam int  LANE_FIRST_SYMBOL = 32;     // the lane check judges the symbols after the preamble
  localparam int  LANE_ERROR_PERCENT = 1;     // and fails a lane at 1% of them or more
  localparam int  ABORT_STEP_LATEST = 4274;   // clk cycles from a slot's 2,048th sample to its SLOTS_ABORTED step, at most
  localparam int  ABORT_STEP_EARLIEST = 2;

  // VECTOR SIZES
  localparam int MAX_CONFIG    = 1024;
  localparam int MAX_SAMPLES   = 262144;
  localparam int MAX_BEATS     = 131072;
  localparam int MAX_MIDWRITES = 256;
  localparam int MAX_SLOTS     = 256;

  // PACING AND STALL MODES
  localparam int PACE_HALF   = 0;
  localparam int PACE_FULL   = 1;
  localparam int PACE_GAPS   = 2;
  localparam int PACE_EVEN   = 3;        // one sample every two cycles exactly
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SWEEP  = 2;

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        smp_valid;
  logic        smp_ready;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic [7:0]  smp_tag;
  logic        sb_valid;
  logic        sb_ready;
  logic [23:0] sb_data;
  logic        sb_last;
  logic [7:0]  sb_tag;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  ercolano dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_tag    (smp_tag),
    .sb_valid   (sb_valid),
    .sb_ready   (sb_ready),
    .sb_data    (sb_data),
    .sb_last    (sb_last),
    .sb_tag     (sb_tag),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  string       case_name;
  string       next_cases      [$];       // cases whose slots follow, each after a pause
  string       stepping;                  // a, or b for the gain drop
  string       beats_file;
  int unsigned seed;
  real         period_ns;
  real         pclk_offset_ns;
  real         pclk_stretch_ns;
  real         watchdog_ns;
  longint      cycle;
  longint      last_progress;
  bit          monitors_on;
  bit          core_reset_seen;
  bit          apb_reset_seen;
  bit          failed = 1'b0;

  // VECTORS
  logic [43:0] config_vector   [0:MAX_CONFIG];
  logic [31:0] sample_vector   [0:MAX_SAMPLES];
  logic [32:0] beat_vector     [0:MAX_BEATS];
  logic [15:0] status_vector   [0:3];
  logic [59:0] midwrite_vector [0:MAX_MIDWRITES];
  logic [15:0] sent_vector     [0:MAX_BEATS];     // the count is wider than an entry
  logic [51:0] sent_burst      [0:MAX_SLOTS];
  logic [11:0] slot_vector     [0:MAX_SLOTS];     // tag and outcome of every slot, where the case gives them
  int          config_count;
  int          sample_count;
  int          beat_count;
  int          midwrite_count;
  int          midwrite_next;
  bit          sent_known;
  int          slot_vector_count;
  int          beat_slot       [0:MAX_BEATS];
  int          beat_symbol     [0:MAX_BEATS];
  int          expected_slots;
  logic [15:0] expected_status [1:3];     // done, short, aborted

  // REGISTER SHADOW
  logic [31:0] register_value  [0:9];
  logic [31:0] library_value   [0:255];
  bit          library_known   [0:255];
  int          refused_midwrites;

  // INGRESS STATE
  int          ingress_pace;
  bit          ingress_busy;
  int          samples_taken;
  int          cut_before      [$];       // sample index that the cut slot precedes
  int          cut_length      [$];
  int          cut_count       [$];       // CAND_COUNT for the cut slot alone, 0 to keep the run's
  int          cut_next;
  bit          cut_restore_busy;
  int          timed_first;               // sample 0 of the slot taken at one sample a cycle, -1 for none
  int          timed_beat;                // its first beat
  longint      timed_start_cycle;
  longint      core_release_cycle;        // clk cycle in which rst_n last rose
  real         core_release_ns;
  int          fill_slot;                 // slot of the last sample taken, counted from the case's first
  int          fill_position;
  logic [7:0]  fill_tag;
  longint      full_cycle      [0:MAX_SLOTS];     // clk cycle in which the slot's 2,048th sample was taken
  bit          ready_watch;

  // EGRESS STATE
  int          ready_mode;
  bit          drain;
  int          beat_index;
  int          beat_errors;
  int          stall_left;
  int          stall_at_beat   [0:MAX_BEATS];
  bit          beat_pending;
  bit          hold_pending;
  logic [23:0] held_data;
  logic        held_last;
  logic [7:0]  held_tag;
  int          last_beats_seen;
  longint      last_beat_cycle [0:MAX_SLOTS];

  // SENT SYMBOL CHECK
  int          mismatches      [2][2];    // lane A or B against the stronger or weaker burst
  int          whole_symbols   [2];       // stronger, weaker
  int          lost_slots;
  string       lost_summary;

  // LANE CHECK OF WEAK_LANES
  int          lane_errors     [2];       // lane A on the stronger burst, lane B on the weaker
  int          lane_symbols    [2];
  int          lane_misses     [2];
  string       lane_miss_tags  [2];
  string       lane_miss_first;

  // SLOTS_ABORTED WATCH
  int          aborted_before;            // the counter's value when the case began
  longint      step_seen       [0:MAX_SLOTS];     // completion of the first read that showed the step
  longint      step_unseen     [0:MAX_SLOTS];     // start of the last read that did not

  // APB STATE
  bit          apb_loop_stop;
  bit          apb_loop_busy;
  bit          apb_lock;                  // held by the SLOTS_ABORTED watch and by midwrites
  int          core_access_cycles;

  // REPORTING
  // The calling process runs on to its next delay after $finish, so a later pass message is blocked.
  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL: %s (test %s, %0.1f ns, clk cycle %0d)", message, test_name, $realtime, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void beat_error(input string message);
    beat_errors++;
    $display("beat error %0d: %s", beat_errors, message);
    if (beat_errors >= MAX_ERRORS)
      fail($sformatf("%0d beat errors", beat_errors));
  endfunction

  function automatic string soft_bits(input logic [23:0] data);
    return $sformatf("A.I %0d A.Q %0d B.I %0d B.Q %0d",
                     $signed(data[5:0]), $signed(data[11:6]), $signed(data[17:12]), $signed(data[23:18]));
  endfunction

  // REGISTER RULES
  function automatic int register_slot(input logic [11:0] address);
    return int'(address[5:2]);
  endfunction

  function automatic bit is_library(input logic [11:0] address);
    return address >= ADDR_LIBRARY_FIRST && address <= ADDR_LIBRARY_LAST;
  endfunction

  function automatic bit is_config_register(input logic [11:0] address);
    return address == ADDR_NOM || address == ADDR_CAND || address == ADDR_THRESH ||
           address == ADDR_LOOP || address == ADDR_BURST;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      ADDR_NOM:    return 32'h0000_03FF;
      ADDR_CAND:   return 32'h0000_1F7F;
      ADDR_THRESH: return 32'h07FF_00FF;
      ADDR_LOOP:   return 32'h0000_0F77;
      ADDR_BURST:  return 32'h0003_07FF;
      default:     return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit write_allowed(input logic [11:0] address, input logic [31:0] data);
    if (address[1:0] != 2'b00)
      return 1'b0;
    if (is_library(address))
      return 1'b1;
    case (address)
      ADDR_NOM:    return data[9:0] >= 10'd96 && data[9:0] <= 10'd700;
      ADDR_CAND:   return data[12:8] >= 5'd1 && data[12:8] <= 5'd16;
      ADDR_THRESH: return 1'b1;
      ADDR_LOOP:   return 1'b1;
      ADDR_BURST:  return data[10:0] >= 11'd1 && data[10:0] <= 11'd1024 && data[17:16] != 2'd0;
      default:     return 1'b0;
    endcase
  endfunction

  function automatic void reset_register_shadow();
    register_value[register_slot(ADDR_NOM)]    = 32'd96;
    register_value[register_slot(ADDR_CAND)]   = 32'h0000_1000;
    register_value[register_slot(ADDR_THRESH)] = 32'h0040_0010;
    register_value[register_slot(ADDR_LOOP)]   = 32'h0000_0823;
    register_value[register_slot(ADDR_BURST)]  = 32'h0003_0400;
  endfunction

  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    if (is_library(address)) begin
      library_value[(address - ADDR_LIBRARY_FIRST) >> 2] = data;
      library_known[(address - ADDR_LIBRARY_FIRST) >> 2] = 1'b1;
    end else if (is_config_register(address)) begin
      register_value[register_slot(address)] = data & field_mask(address);
    end
  endfunction

  // VECTOR LOADING
  task automatic load_vectors();
    string directory;
    int    slot;
    int    symbol;
    int    file;
    directory = {"tests/cases/", case_name};
    $readmemh({directory, "/config.hex"}, config_vector);
    $readmemh({directory, "/samples.hex"}, sample_vector);
    $readmemh({directory, "/", beats_file}, beat_vector);
    $readmemh({directory, "/status.hex"}, status_vector);
    config_count = int'(config_vector[0]);
    sample_count = int'(sample_vector[0]);
    beat_count = int'(beat_vector[0]);
    if (config_count < 1 || config_count > MAX_CONFIG)
      fail($sformatf("%s/config.hex holds %0d entries", directory, config_count));
    if (sample_count < 1 || sample_count > MAX_SAMPLES)
      fail($sformatf("%s/samples.hex holds %0d entries", directory, sample_count));
    if (beat_count < 0 || beat_count > MAX_BEATS)
      fail($sformatf("%s/%s holds %0d entries", directory, beats_file, beat_count));
    if (status_vector[0] != 16'd3)
      fail($sformatf("%s/status.hex holds %0d entries, not 3", directory, status_vector[0]));
    for (int k = 1; k <= 3; k++)
      expected_status[k] = status_vector[k];
    midwrite_count = 0;
    file = $fopen({directory, "/midwrites.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({directory, "/midwrites.hex"}, midwrite_vector);
      midwrite_count = int'(midwrite_vector[0]);
      if (midwrite_count < 1 || midwrite_count > MAX_MIDWRITES)
        fail($sformatf("%s/midwrites.hex holds %0d entries", directory, midwrite_count));
    end else if (test_name == "outcomes") begin
      fail($sformatf("%s/midwrites.hex is missing", directory));
    end

    // outcome of every slot, where the case gives it
    slot_vector_count = 0;
    file = $fopen({directory, "/slots.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({directory, "/slots.hex"}, slot_vector);
      slot_vector_count = int'(slot_vector[0]);
      if (slot_vector_count < 1 || slot_vector_count > MAX_SLOTS)
        fail($sformatf("%s/slots.hex holds %0d entries", directory, slot_vector_count));
    end

    // sent symbols, where the case gives them
    file = $fopen({directory, "/sent_symbols.hex"}, "r");
    sent_known = file != 0;
    if (sent_known) begin
      $fclose(file);
      $readmemh({directory, "/sent_symbols.hex"}, sent_vector);
      $readmemh({directory, "/sent_bursts.hex"}, sent_burst);
      if (int'(sent_vector[0]) != beat_count)
        fail($sformatf("%s/sent_symbols.hex holds %0d entries for %0d beats", directory, sent_vector[0], beat_count));
    end
    clear_mismatches();

    // slot and symbol of every beat
    slot = 0;
    symbol = 0;
    for (int n = 0; n < beat_count; n++) begin
      beat_slot[n] = slot;
      beat_symbol[n] = symbol;
      symbol++;
      if (beat_vector[n + 1][32]) begin
        slot++;
        symbol = 0;
      end
    end
    expected_slots = slot;
    if (beat_count > 0 && symbol != 0)
      fail($sformatf("%s does not end with sb_last", beats_file));
    if (expected_slots > MAX_SLOTS)
      fail($sformatf("%s holds too many slots", beats_file));
    if (sent_known && int'(sent_burst[0]) != expected_slots)
      fail($sformatf("%s/sent_bursts.hex holds %0d slots and %s %0d", directory, sent_burst[0], beats_file, expected_slots));
  endtask

  // CLOCKS
  task automatic run_clk();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_pclk();
    pclk = 1'b0;
    #(pclk_offset_ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS + pclk_stretch_ns);
      pclk_stretch_ns = 0.0;
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // WATCHDOGS
  // watchdog_ns is an absolute time, so that a following case can move it out
  task automatic run_watchdog();
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
  endtask

  function automatic real case_time_ns();
    return period_ns * real'(8 * sample_count + 2 * beat_count + 50 * config_count + 100000);
  endfunction

  always @(negedge clk) begin
    if (monitors_on && cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("no sample, beat or APB transfer for %0d clk cycles (samples %0d of %0d, beats %0d of %0d)",
                     PROGRESS_LIMIT, samples_taken, sample_count, beat_index, beat_count));
  end

  // Random delay below span_ns whose fraction of a ns lies between 0.4 and 0.6, so that a reset edge
  // placed with it never meets an edge of clk or pclk in the same time step.
  function automatic real random_offset_ns(input real span_ns);
    int whole;
    whole = $urandom_range(0, int'(span_ns) - 1);
    return real'(whole) + 0.4 + 0.2 * real'($urandom_range(0, 1000)) / 1000.0;
  endfunction

  // RESETS
  task automatic pulse_resets(input bit core, input bit apb, input real length_ns);
    if (core) begin
      rst_n = 1'b0;
      core_reset_seen = 1'b1;
    end
    if (apb) begin
      presetn = 1'b0;
      apb_reset_seen = 1'b1;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
      core_release_cycle = cycle;
      core_release_ns = $realtime;
    end
    if (apb)
      presetn = 1'b1;
    if (core)
      fork
        check_ready_after_reset();
      join_none
  endtask

  task automatic check_ready_after_reset();
    #(READY_AFTER_RESET * period_ns);
    if (rst_n && smp_ready !== 1'b1)
      fail($sformatf("smp_ready is not 1 within %0d clk cycles after rst_n rose", READY_AFTER_RESET));
  endtask

  task automatic wait_pclk_cycles(input int count);
    repeat (count)
      @(posedge pclk);
  endtask

  // INGRESS
  task automatic drive_idle_sample();
    smp_valid = 1'b0;
    smp_i = 12'($urandom());
    smp_q = 12'($urandom());
    smp_tag = 8'($urandom());
  endtask

  function automatic int next_gap();
    int gap;
    gap = 0;
    case (ingress_pace)
      PACE_FULL:
        gap = 0;
      PACE_EVEN:
        gap = 1;
      PACE_HALF:
        while ($urandom_range(0, 1) == 1)
          gap++;
      default: begin
        gap = $urandom_range(0, 2);
        if ($urandom_range(0, 99) == 0)
          gap = $urandom_range(10, 60);
      end
    endcase
    return gap;
  endfunction

  task automatic offer_samples(input int first);
    int index;
    int gap;
    bit ready_seen;
    index = first;
    gap = 0;
    ready_seen = 1'b0;
    samples_taken = first;
    drive_idle_sample();
    while (1) begin
      @(negedge clk);
      if (!rst_n) begin
        drive_idle_sample();
        break;
      end
      if (smp_valid && ready_seen) begin
        if (index == timed_first)
          timed_start_cycle = cycle;
        note_fill(smp_tag);
        index++;
        samples_taken = index;
        last_progress = cycle;
        ready_watch = ingress_pace == PACE_EVEN && index < sample_count;
        drive_idle_sample();
        gap = next_gap();
        if (timed_first >= 0 && index > timed_first && index < timed_first + SLOT_SAMPLES)
          gap = 0;
      end
      if (!smp_valid) begin
        if (index >= sample_count)
          break;
        if (midwrite_next < midwrite_count && int'(midwrite_vector[midwrite_next + 1][59:44]) == index) begin
          drive_idle_sample();
          apply_midwrites(index);
          continue;
        end
        if (cut_next < cut_before.size() && cut_before[cut_next] == index) begin
          offer_cut_slot(index, cut_length[cut_next], cut_count[cut_next], cut_tag(index, cut_next));
          cut_next++;
          gap = 0;
          continue;
        end
        if (gap > 0) begin
          gap--;
          drive_idle_sample();
        end else begin
          smp_valid = 1'b1;
          smp_tag = sample_vector[index + 1][31:24];
          smp_q = sample_vector[index + 1][23:12];
          smp_i = sample_vector[index + 1][11:0];
        end
      end
      ready_seen = smp_ready;
    end
    ingress_busy = 1'b0;
  endtask

  // Slots are counted from the case's samples alone, which cut slots do not change.
  function automatic void note_fill(input logic [7:0] tag);
    if (fill_position == SLOT_SAMPLES || tag != fill_tag) begin
      fill_slot++;
      fill_position = 0;
      fill_tag = tag;
    end
    fill_position++;
    if (fill_position == SLOT_SAMPLES && fill_slot <= MAX_SLOTS)
      full_cycle[fill_slot] = cycle;
  endfunction

  // At the nominal rate ingress must never wait, so smp_ready stays 1 from a case's first sample to its last.
  always @(negedge clk) begin
    if (monitors_on && ready_watch && rst_n && smp_ready !== 1'b1)
      fail($sformatf("smp_ready fell at one sample every two cycles (sample %0d of %0d, slot %0d of %s)",
                     samples_taken, sample_count, fill_slot, case_name));
  end

  task automatic start_traffic();
    beat_index = 0;
    last_beats_seen = 0;
    midwrite_next = 0;
    cut_next = 0;
    fill_slot = -1;
    fill_position = SLOT_SAMPLES;
    fill_tag = 8'h0;
    ready_watch = 1'b0;
    ingress_busy = 1'b1;
    fork
      offer_samples(0);
    join_none
  endtask

  // CUT SLOTS
  // A cut slot carries the first samples of the case slot that follows it, under another tag, at one
  // sample a cycle. That slot's first sample closes it as short while its search or LS still runs, or
  // after they have ended.
  // A cut slot with its own CAND_COUNT gets it written before its sample 0. The run's value is written
  // back once sample 0 has been taken, while the samples flow, and that write must complete before
  // the next slot starts, so that every other slot keeps the run's configuration.
  task automatic offer_cut_slot(input int first, input int length, input int count, input logic [7:0] tag);
    int          taken;
    bit          ready_seen;
    logic [31:0] run_cand;
    run_cand = register_value[register_slot(ADDR_CAND)];
    if (count > 0)
      apb_write_expect(ADDR_CAND, {run_cand[31:13], 5'(count), run_cand[7:0]}, 1'b0, "cut slot CAND");
    taken = 0;
    ready_seen = 1'b0;
    drive_idle_sample();
    while (taken < length) begin
      @(negedge clk);
      if (taken > 0 && smp_valid && !ready_seen)
        fail($sformatf("smp_ready fell in cut slot %0d after %0d samples, so its length no longer counts cycles",
                       cut_next, taken));
      if (smp_valid && ready_seen) begin
        taken++;
        last_progress = cycle;
        if (count > 0 && taken == 1) begin
          cut_restore_busy = 1'b1;
          fork
            begin
              apb_write_expect(ADDR_CAND, run_cand, 1'b0, "CAND after the cut slot's sample 0");
              apb_read_expect(ADDR_CAND, run_cand, 1'b0, "CAND read-back after the cut slot's sample 0");
              cut_restore_busy = 1'b0;
            end
          join_none
        end
      end
      if (taken < length) begin
        smp_valid = 1'b1;
        smp_tag = tag;
        smp_q = sample_vector[first + taken + 1][23:12];
        smp_i = sample_vector[first + taken + 1][11:0];
      end else begin
        drive_idle_sample();
      end
      ready_seen = smp_ready;
    end
    if (cut_restore_busy)
      fail("CAND was not written back within the cut slot");
  endtask

  function automatic logic [7:0] cut_tag(input int index, input int number);
    return sample_vector[index + 1][31:24] ^ ((number % 2 == 0) ? 8'h81 : 8'h82);
  endfunction

  // With CORR_LANES = 2 and 16 candidates a slot taken at one sample a cycle starts its search at
  // sample 256 and reads candidates 12 and 13 from 1,819 to 2,075. Its correlation ends at 2,344 and
  // its LS at 2,538, so a cut of such a slot always abandons the correlation.
  // The samples after a cut slot follow without a random gap, so a cut slot of L samples reaches the
  // search as an abort L + 2 cycles after its sample 0 when the case slot follows it, and L + 3
  // cycles when another cut slot follows. The eight lengths place the abort on the first read of
  // candidates 12 and 13, in the hand-over of the peaks of 10 and 11 (1,828 to 1,831), on the
  // pattern switch (1,832), in the loads of patterns 14 and 15 (done at 1,845 and 1,858) and later
  // in the round.
  // The late cut slots run with CAND_COUNT = 12. Their LS raises ls_done 2,026 cycles after sample 0
  // and the search reports done at 2,027. A cut slot follows each of them, so 2,023 samples bring the
  // abort in the cycle of ls_done, and 2,024 bring it after ls_done, in the cycle of done, which the
  // slot control must then drop. With 2,025 samples the slot closes in the cycle in which its result
  // is stored, and with 2,047 it closes 22 cycles after the search has ended.
  // Each case slot gets a late cut slot and two of the others, so each case slot also checks a start
  // after an abort.
  // None of these cycles shows at the ports, so the last case slot is taken at one sample a cycle as
  // well and timed instead. Its LS ends at 3,250, after its fill, so its passes start from the LS end
  // (3,253) and its first beat leaves 3,915 cycles after its sample 0, or 3,916 on an odd cycle. With
  // 12 candidates the search runs two rounds of 256 reads fewer and its LS ends 512 cycles earlier.
  // The run fails when that first beat moves, and when smp_ready falls inside a cut slot, rather than
  // let the cuts drift.
  task automatic plan_cut_slots();
    int lengths [] = '{1817, 1827, 1829, 1838, 1852, 1900, 2000, 2047};
    int late_lengths [] = '{2023, 2024, 2025, 2047};
    int late_count = 12;
    int starts [$];
    int position;
    position = 0;
    for (int n = 0; n < sample_count; n++) begin
      if (n == 0 || position == SLOT_SAMPLES || sample_vector[n + 1][31:24] != sample_vector[n][31:24]) begin
        starts.push_back(n);
        position = 0;
      end
      position++;
    end
    if (starts.size() != expected_slots)
      fail($sformatf("the case has %0d slots but beats for %0d, and plan_cut_slots needs every slot done",
                     starts.size(), expected_slots));
    timed_first = starts[starts.size() - 1];
    timed_beat = 0;
    for (int n = 0; n < beat_count; n++)
      if (beat_slot[n] == expected_slots - 1 && beat_symbol[n] == 0)
        timed_beat = n;
    foreach (starts[s]) begin
      foreach (late_lengths[k])
        if ((k * starts.size()) / late_lengths.size() == s) begin
          cut_before.push_back(starts[s]);
          cut_length.push_back(late_lengths[k]);
          cut_count.push_back(late_count);
        end
      foreach (lengths[k])
        if ((k * starts.size()) / lengths.size() == s) begin
          cut_before.push_back(starts[s]);
          cut_length.push_back(lengths[k]);
          cut_count.push_back(0);
        end
    end
    expected_status[2] = expected_status[2] + 16'(cut_before.size());
  endtask

  // EGRESS
  function automatic void take_beat(input logic [23:0] data, input logic last, input logic [7:0] tag);
    logic [32:0] expected;
    string       fields;
    longint      timed_expected;
    last_progress = cycle;
    // The lanes' decision reads alternate on even and odd cycles counted from the core reset's release,
    // so the passes start a cycle later when sample 0 falls on an odd cycle.
    if (timed_first >= 0 && beat_index == timed_beat) begin
      timed_expected = longint'(TIMED_FIRST_BEAT) + (timed_start_cycle - core_release_cycle) % 2;
      $display("timed slot: first beat %0d clk cycles after sample 0", cycle - timed_start_cycle);
      if (cycle - timed_start_cycle != timed_expected)
        fail({$sformatf("search schedule moved: the timed slot's first beat left %0d clk cycles after sample 0, not %0d,",
                        cycle - timed_start_cycle, timed_expected),
              " so the cut slots no longer close where plan_cut_slots places them"});
    end
    if (beat_index >= beat_count) begin
      beat_error($sformatf("beat beyond the %0d expected: last %0b tag %02h data %06h", beat_count, last, tag, data));
    end else begin
      expected = beat_vector[beat_index + 1];
      if ({last, tag, data} !== expected) begin
        fields = "";
        if (data !== expected[23:0])
          fields = {fields, $sformatf(" data %06h (%s) expected %06h (%s);", data, soft_bits(data),
                                      expected[23:0], soft_bits(expected[23:0]))};
        if (last !== expected[32])
          fields = {fields, $sformatf(" last %0b expected %0b;", last, expected[32])};
        if (tag !== expected[31:24])
          fields = {fields, $sformatf(" tag %02h expected %02h;", tag, expected[31:24])};
        beat_error($sformatf("beat %0d (slot %0d, symbol %0d):%s", beat_index, beat_slot[beat_index],
                             beat_symbol[beat_index], fields));
      end
      if (sent_known && lanes_judged(case_name)) begin
        count_lane_errors(data, sent_vector[beat_index + 1][5:0], beat_symbol[beat_index]);
        if (expected[32])
          judge_lanes(beat_slot[beat_index]);
      end else if (sent_known) begin
        count_mismatches(data, sent_vector[beat_index + 1][5:0]);
        if (expected[32])
          judge_slot(beat_slot[beat_index]);
      end
    end
    if (last) begin
      if (last_beats_seen <= MAX_SLOTS)
        last_beat_cycle[last_beats_seen] = cycle;
      last_beats_seen++;
    end
    beat_index++;
  endfunction

  // SENT SYMBOL CHECK
  // The sign of each soft bit is the lane's decision, so the decisions can be held against the symbols
  // sent in both bursts. The bit-exact comparison cannot see a burst that the model loses as well.
  function automatic void clear_mismatches();
    mismatches = '{'{0, 0}, '{0, 0}};
    whole_symbols = '{0, 0};
  endfunction

  function automatic void count_mismatches(input logic [23:0] data, input logic [5:0] sent);
    logic [1:0] decision [2];
    decision[0] = {data[11], data[5]};
    decision[1] = {data[23], data[17]};
    for (int burst = 0; burst < 2; burst++)
      if (sent[3 * burst + 2]) begin
        whole_symbols[burst]++;
        for (int lane = 0; lane < 2; lane++)
          if (decision[lane] != sent[3 * burst +: 2])
            mismatches[lane][burst]++;
      end
  endfunction

  function automatic real mismatch_share(input int lane, input int burst);
    return whole_symbols[burst] == 0 ? 0.0 : real'(mismatches[lane][burst]) / real'(whole_symbols[burst]);
  endfunction

  // both lanes' shares when lane A is given the burst burst_a
  function automatic real assignment_share(input int burst_a);
    return mismatch_share(0, burst_a) + mismatch_share(1, 1 - burst_a);
  endfunction

  // A slot with one burst has no weaker burst, which the case gives as start 0x7FF.
  function automatic string sent_name(input logic [51:0] sent, input int burst);
    if (burst == 0)
      return $sformatf("%0d@%0d", sent[32:26], sent[43:33]);
    if (sent[25:15] == 11'h7FF)
      return "none";
    return $sformatf("%0d@%0d", sent[14:8], sent[25:15]);
  endfunction

  // Either lane may carry either burst, so the assignment with fewer differences in all is judged, lane by
  // lane. Taking the one whose worse lane is better would hand a lost lane's near tie to the other lane.
  function automatic void judge_slot(input int slot);
    logic [51:0] sent;
    int          burst_of [2];
    bit          lost;
    string       line;
    sent = sent_burst[slot + 1];
    if (assignment_share(0) <= assignment_share(1))
      burst_of = '{0, 1};
    else
      burst_of = '{1, 0};
    lost = 1'b0;
    for (int lane = 0; lane < 2; lane++)
      if (MISMATCH_DIVISOR * mismatches[lane][burst_of[lane]] > whole_symbols[burst_of[lane]])
        lost = 1'b1;
    line = $sformatf("slot %0d of %s (tag %02h): sent %s and %s, %0d.%0d dB apart; lane A %0d of %0d symbols agree with %s, lane B %0d of %0d with %s",
                     slot, case_name, sent[51:44], sent_name(sent, 0), sent_name(sent, 1), sent[7:0] / 10, sent[7:0] % 10,
                     whole_symbols[burst_of[0]] - mismatches[0][burst_of[0]], whole_symbols[burst_of[0]],
                     sent_name(sent, burst_of[0]),
                     whole_symbols[burst_of[1]] - mismatches[1][burst_of[1]], whole_symbols[burst_of[1]],
                     sent_name(sent, burst_of[1]));
    if (lost)
      line = {line, ", LOST"};
    $display("%s", line);
    if (lost) begin
      if (lost_slots == 0)
        lost_summary = line;
      lost_slots++;
    end
    clear_mismatches();
  endfunction

  // LANE CHECK
  function automatic bit lanes_judged(input string name);
    return name == "weak_lanes" || name == "kept_integral";
  endfunction

  // In weak_lanes and kept_integral lane A must decide the stronger burst and lane B the weaker one, each
  // with under 1% of its symbols wrong after the preamble. Stepping B's gain drop does not track these
  // carrier offsets, so its lanes are printed there but not judged.
  function automatic void count_lane_errors(input logic [23:0] data, input logic [5:0] sent, input int symbol);
    logic [1:0] decision;
    for (int lane = 0; lane < 2; lane++) begin
      decision = {data[12 * lane + 11], data[12 * lane + 5]};
      if (symbol >= LANE_FIRST_SYMBOL && sent[3 * lane + 2]) begin
        lane_symbols[lane]++;
        if (decision != sent[3 * lane +: 2])
          lane_errors[lane]++;
      end
    end
  endfunction

  // Slot 83 of kept_integral puts the stronger burst at 0.00196 cycle a
  // symbol, above the 1/512 that the lanes' integral holds. Its misses are
  // listed in the test plan and printed, but do not fail the run.
  function automatic bit listed_miss(input string name, input logic [7:0] tag);
    return name == "kept_integral" && tag == 8'h83;
  endfunction

  function automatic void judge_lanes(input int slot);
    logic [51:0] sent;
    bit          missed [2];
    string       line;
    sent = sent_burst[slot + 1];
    line = $sformatf("slot %0d of %s (tag %02h): %0d.%0d dB apart, A %s, B %s; symbols %0d on wrong in lane A %0d of %0d, lane B %0d of %0d",
                     slot, case_name, sent[51:44], sent[7:0] / 10, sent[7:0] % 10, sent_name(sent, 0), sent_name(sent, 1),
                     LANE_FIRST_SYMBOL, lane_errors[0], lane_symbols[0], lane_errors[1], lane_symbols[1]);
    for (int lane = 0; lane < 2; lane++) begin
      missed[lane] = lane_symbols[lane] == 0 || 100 * lane_errors[lane] >= LANE_ERROR_PERCENT * lane_symbols[lane];
      if (missed[lane])
        line = {line, lane == 0 ? ", lane A MISS" : ", lane B MISS"};
    end
    if (listed_miss(case_name, sent[51:44])) begin
      line = {line, missed[0] || missed[1] ? ", listed miss" : ", listed miss not seen"};
      $display("%s", line);
      return_lane_counts();
      return;
    end
    $display("%s", line);
    if (stepping == "a")
      for (int lane = 0; lane < 2; lane++)
        if (missed[lane]) begin
          if (lane_misses[0] + lane_misses[1] == 0)
            lane_miss_first = line;
          lane_misses[lane]++;
          lane_miss_tags[lane] = {lane_miss_tags[lane], $sformatf(" %02h", sent[51:44])};
        end
    return_lane_counts();
  endfunction

  function automatic void return_lane_counts();
    lane_errors = '{0, 0};
    lane_symbols = '{0, 0};
  endfunction

  function automatic logic choose_ready();
    if (drain)
      return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    case (ready_mode)
      READY_RANDOM: begin
        if ($urandom_range(0, 31) == 0) begin
          stall_left = $urandom_range(1, 39);
          return 1'b0;
        end
        return $urandom_range(0, 3) != 0;
      end
      READY_SWEEP: begin
        if (sb_valid && beat_index < beat_count && stall_at_beat[beat_index] > 0) begin
          stall_left = stall_at_beat[beat_index] - 1;
          stall_at_beat[beat_index] = 0;
          return 1'b0;
        end
        if (sb_valid && $urandom_range(0, 47) == 0) begin
          stall_left = $urandom_range(0, 63);
          return 1'b0;
        end
        return 1'b1;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  // Handshakes are judged at the falling edge: the beat offered there with sb_ready driven there is
  // taken at the next rising edge, unless rst_n falls in between.
  always @(negedge clk) begin
    if (monitors_on) begin
      if (!rst_n) begin
        if (core_reset_seen && smp_ready !== 1'b0)
          fail("smp_ready is not 0 while rst_n is low");
        if (core_reset_seen && sb_valid !== 1'b0)
          fail("sb_valid is not 0 while rst_n is low");
        beat_pending = 1'b0;
        hold_pending = 1'b0;
        stall_left = 0;
      end else begin
        if ($isunknown({smp_ready, sb_valid, sb_last}))
          fail($sformatf("unknown control output: smp_ready %b sb_valid %b sb_last %b", smp_ready, sb_valid, sb_last));
        if (beat_pending)
          take_beat(held_data, held_last, held_tag);
        if (hold_pending) begin
          if (sb_valid !== 1'b1)
            fail($sformatf("sb_valid fell while sb_ready was 0 (beat %0d)", beat_index));
          if ({sb_last, sb_tag, sb_data} !== {held_last, held_tag, held_data})
            fail($sformatf("beat %0d changed while sb_ready was 0: %0b %02h %06h became %0b %02h %06h",
                           beat_index, held_last, held_tag, held_data, sb_last, sb_tag, sb_data));
        end
        sb_ready = choose_ready();
        beat_pending = sb_valid && sb_ready;
        hold_pending = sb_valid && !sb_ready;
        held_data = sb_data;
        held_last = sb_last;
        held_tag = sb_tag;
      end
    end
  end

  task automatic plan_stall_sweep();
    int first;
    for (int n = 0; n <= MAX_BEATS; n++)
      stall_at_beat[n] = 0;
    if (beat_count == 0)
      return;

    // lengths 1 to 64 spread evenly over the beats
    for (int length = 1; length <= 64; length++)
      stall_at_beat[((2 * length - 1) * beat_count) / 128] = length;

    // first and last beat of every slot
    first = 0;
    for (int n = 0; n < beat_count; n++) begin
      if (beat_vector[n + 1][32]) begin
        stall_at_beat[first] = 64 - (beat_slot[n] % 8);
        stall_at_beat[n] = 1 + 9 * (beat_slot[n] % 8);
        first = n + 1;
      end
    end
  endtask

  // APB MASTER
  task automatic apb_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // A library write that meets the core reset is held until the core has left it, so such a write
  // gets APB_CORE_CYCLES pclk cycles from the release of rst_n.
  function automatic bit core_reset_recent();
    return rst_n !== 1'b1 || $realtime - core_release_ns < real'(APB_CORE_CYCLES) * 2.0 * PCLK_HALF_NS;
  endfunction

  // The access is abandoned when presetn falls, as the APB master shares that reset.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output int cycles,
                              output bit abandoned);
    read_data = 32'h0;
    error = 1'b0;
    cycles = 0;
    abandoned = 1'b0;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    if (!presetn) begin
      abandoned = 1'b1;
      return;
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : $urandom();
    cycles = 1;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    if (!presetn) begin
      apb_idle();
      abandoned = 1'b1;
      return;
    end
    apb_enable = 1'b1;
    while (1) begin
      @(negedge pclk);
      cycles++;
      if (!presetn) begin
        apb_idle();
        abandoned = 1'b1;
        return;
      end
      if (apb_ready === 1'b1)
        break;
      if (cycles >= APB_CORE_CYCLES && !(write && is_library(address) && core_reset_recent()))
        fail($sformatf("APB %s of %03h did not complete within %0d pclk cycles",
                       write ? "write" : "read", address, APB_CORE_CYCLES));
    end
    read_data = apb_rdata;
    error = apb_slverr;
    @(posedge pclk);
    if (!presetn)
      abandoned = 1'b1;
    #(APB_DRIVE_NS);
    apb_idle();
    last_progress = cycle;
  endtask

  task automatic apb_write_expect(input logic [11:0] address, input logic [31:0] data, input bit refused,
                                  input string what);
    logic [31:0] read_data;
    logic        error;
    int          cycles;
    bit          abandoned;
    apb_transfer(1'b1, address, data, read_data, error, cycles, abandoned);
    if (abandoned)
      fail($sformatf("%s: APB write of %03h was abandoned", what, address));
    if (error !== refused)
      fail($sformatf("%s: APB write of %08h to %03h completed with apb_slverr %b, expected %b",
                     what, data, address, error, refused));
    if (!refused)
      note_write(address, data);
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected, input bit refused,
                                 input string what);
    logic [31:0] read_data;
    logic        error;
    int          cycles;
    bit          abandoned;
    apb_transfer(1'b0, address, 32'h0, read_data, error, cycles, abandoned);
    if (abandoned)
      fail($sformatf("%s: APB read of %03h was abandoned", what, address));
    if (error !== refused)
      fail($sformatf("%s: APB read of %03h completed with apb_slverr %b, expected %b", what, address, error, refused));
    if (read_data !== expected)
      fail($sformatf("%s: APB read of %03h returned %08h, expected %08h", what, address, read_data, expected));
  endtask

  task automatic apb_read_value(input logic [11:0] address, output logic [31:0] value, input string what);
    logic        error;
    int          cycles;
    bit          abandoned;
    apb_transfer(1'b0, address, 32'h0, value, error, cycles, abandoned);
    if (abandoned || error !== 1'b0)
      fail($sformatf("%s: APB read of %03h failed (abandoned %0b, apb_slverr %b)", what, address, abandoned, error));
  endtask

  task automatic check_config_registers(input string what);
    apb_read_expect(ADDR_NOM, register_value[register_slot(ADDR_NOM)], 1'b0, what);
    apb_read_expect(ADDR_CAND, register_value[register_slot(ADDR_CAND)], 1'b0, what);
    apb_read_expect(ADDR_THRESH, register_value[register_slot(ADDR_THRESH)], 1'b0, what);
    apb_read_expect(ADDR_LOOP, register_value[register_slot(ADDR_LOOP)], 1'b0, what);
    apb_read_expect(ADDR_BURST, register_value[register_slot(ADDR_BURST)], 1'b0, what);
  endtask

  task automatic check_counters_clear(input string what);
    apb_read_expect(ADDR_SLOTS_DONE, 32'h0, 1'b0, what);
    apb_read_expect(ADDR_SLOTS_SHORT, 32'h0, 1'b0, what);
    apb_read_expect(ADDR_SLOTS_ABORTED, 32'h0, 1'b0, what);
  endtask

  // Library words follow config.hex; registers only after a core reset, since the library keeps its contents.
  // A word that the library is known to hold already is not written again.
  task automatic apply_config(input bit registers_only);
    logic [11:0] address;
    logic [31:0] data;
    int          word;
    for (int n = 1; n <= config_count; n++) begin
      address = config_vector[n][43:32];
      data = config_vector[n][31:0];
      if (registers_only && is_library(address))
        continue;
      if (is_library(address)) begin
        word = int'((address - ADDR_LIBRARY_FIRST) >> 2);
        if (library_known[word] && library_value[word] === data)
          continue;
      end
      if (!write_allowed(address, data))
        fail($sformatf("config.hex entry %0d writes %08h to %03h, which the register map refuses", n, data, address));
      apb_write_expect(address, data, 1'b0, "config");
    end
    check_config_registers("config read-back");
  endtask

  task automatic apply_midwrites(input int index);
    logic [11:0] address;
    logic [31:0] data;
    bit          allowed;
    wait (!apb_lock);
    apb_lock = 1'b1;
    while (midwrite_next < midwrite_count && int'(midwrite_vector[midwrite_next + 1][59:44]) == index) begin
      address = midwrite_vector[midwrite_next + 1][43:32];
      data = midwrite_vector[midwrite_next + 1][31:0];
      allowed = write_allowed(address, data);
      apb_write_expect(address, data, !allowed, $sformatf("midwrite %0d before sample %0d", midwrite_next, index));
      if (!allowed)
        refused_midwrites++;
      if (is_config_register(address))
        apb_read_expect(address, register_value[register_slot(address)], 1'b0,
                        $sformatf("read-back after midwrite %0d", midwrite_next));
      midwrite_next++;
    end
    apb_lock = 1'b0;
  endtask

  // REGISTER MAP CHECKS
  task automatic check_register_map();
    logic [31:0] value;
    logic        error;
    int          cycles;
    bit          abandoned;

    // identifier and reset values
    apb_transfer(1'b0, ADDR_ID, 32'h0, value, error, cycles, abandoned);
    if (abandoned || error !== 1'b0 || value !== ID_VALUE || cycles != 2)
      fail($sformatf("ID read: %08h, apb_slverr %b, %0d cycles", value, error, cycles));
    apb_read_value(ADDR_INFO, value, "INFO");
    if (value < 2 || value > 4)
      fail($sformatf("INFO reads %0d correlator lanes", value));
    $display("INFO: %0d correlator lanes", value);
    check_config_registers("reset value");
    check_counters_clear("reset value");

    // refused writes change nothing
    apb_write_expect(ADDR_ID, 32'h0, 1'b1, "write to ID");
    apb_write_expect(ADDR_SLOTS_DONE, 32'h1, 1'b1, "write to SLOTS_DONE");
    apb_write_expect(ADDR_SLOTS_SHORT, 32'h1, 1'b1, "write to SLOTS_SHORT");
    apb_write_expect(ADDR_SLOTS_ABORTED, 32'h1, 1'b1, "write to SLOTS_ABORTED");
    apb_write_expect(ADDR_INFO, 32'h1, 1'b1, "write to INFO");
    apb_write_expect(12'h006, 32'd200, 1'b1, "unaligned write");
    apb_write_expect(12'h028, 32'd200, 1'b1, "unmapped write");
    apb_write_expect(12'h3FC, 32'd200, 1'b1, "unmapped write");
    apb_write_expect(12'h800, 32'd200, 1'b1, "unmapped write");
    apb_write_expect(12'h401, 32'd200, 1'b1, "unaligned library write");
    apb_write_expect(ADDR_NOM, 32'd95, 1'b1, "NOM below range");
    apb_write_expect(ADDR_NOM, 32'd701, 1'b1, "NOM above range");
    apb_write_expect(ADDR_CAND, 32'h0000_0005, 1'b1, "CAND_COUNT 0");
    apb_write_expect(ADDR_CAND, 32'h0000_1105, 1'b1, "CAND_COUNT 17");
    apb_write_expect(ADDR_BURST, 32'h0001_0000, 1'b1, "BURST_LEN 0");
    apb_write_expect(ADDR_BURST, 32'h0001_0401, 1'b1, "BURST_LEN 1025");
    apb_write_expect(ADDR_BURST, 32'h0000_0100, 1'b1, "PASSES 0");
    check_config_registers("after refused writes");
    apb_read_expect(ADDR_ID, ID_VALUE, 1'b0, "ID after refused writes");

    // refused reads return 0
    apb_read_expect(12'h028, 32'h0, 1'b1, "unmapped read");
    apb_read_expect(12'h006, 32'h0, 1'b1, "unaligned read");
    apb_read_expect(12'hFFC, 32'h0, 1'b1, "unmapped read");

    // range edges and bits outside the fields
    apb_write_expect(ADDR_NOM, 32'd700, 1'b0, "NOM 700");
    apb_write_expect(ADDR_CAND, 32'hFFFF_F0FF, 1'b0, "CAND with spare bits");
    apb_write_expect(ADDR_THRESH, 32'hFFFF_FFFF, 1'b0, "THRESH all ones");
    apb_write_expect(ADDR_LOOP, 32'hFFFF_FFFF, 1'b0, "LOOP all ones");
    apb_write_expect(ADDR_BURST, 32'h0001_0001, 1'b0, "BURST_LEN 1, PASSES 1");
    check_config_registers("range edges");
    apb_write_expect(ADDR_NOM, 32'hFFFF_FC60, 1'b0, "NOM 96 with spare bits");
    apb_write_expect(ADDR_CAND, 32'h0000_0100, 1'b0, "CAND_COUNT 1");
    apb_write_expect(ADDR_BURST, 32'h0003_0400, 1'b0, "BURST_LEN 1024, PASSES 3");
    check_config_registers("range edges");

    // library words read back
    apb_write_expect(ADDR_LIBRARY_FIRST, 32'hA5C3_0F81, 1'b0, "first library word");
    apb_write_expect(ADDR_LIBRARY_LAST, 32'h5A3C_F07E, 1'b0, "last library word");
    apb_read_expect(ADDR_LIBRARY_FIRST, 32'hA5C3_0F81, 1'b0, "first library word");
    apb_read_expect(ADDR_LIBRARY_LAST, 32'h5A3C_F07E, 1'b0, "last library word");
  endtask

  task automatic check_library_words(input int stride);
    for (int word = 0; word < 256; word += stride)
      if (library_known[word])
        apb_read_expect(ADDR_LIBRARY_FIRST + 12'(4 * word), library_value[word], 1'b0, "library read-back");
  endtask

  // STATUS AND END OF RUN
  task automatic read_status(output logic [31:0] done, output logic [31:0] short_slots, output logic [31:0] aborted);
    apb_read_value(ADDR_SLOTS_DONE, done, "SLOTS_DONE");
    apb_read_value(ADDR_SLOTS_SHORT, short_slots, "SLOTS_SHORT");
    apb_read_value(ADDR_SLOTS_ABORTED, aborted, "SLOTS_ABORTED");
  endtask

  function automatic bit status_matches(input logic [31:0] done, input logic [31:0] short_slots,
                                        input logic [31:0] aborted);
    return done === {16'h0, expected_status[1]} && short_slots === {16'h0, expected_status[2]} &&
           aborted === {16'h0, expected_status[3]};
  endfunction

  task automatic check_case_end();
    logic [31:0] done;
    logic [31:0] short_slots;
    logic [31:0] aborted;
    longint      start;

    wait (!ingress_busy && !apb_loop_busy);
    start = cycle;
    while (1) begin
      read_status(done, short_slots, aborted);
      if (beat_index >= beat_count && status_matches(done, short_slots, aborted))
        break;
      if (done > expected_status[1] || short_slots > expected_status[2] || aborted > expected_status[3])
        fail($sformatf("status counters %0d %0d %0d passed the expected %0d %0d %0d",
                       done, short_slots, aborted, expected_status[1], expected_status[2], expected_status[3]));
      if (cycle - start > STATUS_WAIT)
        fail($sformatf("after the last sample: beats %0d of %0d, status %0d %0d %0d, expected %0d %0d %0d",
                       beat_index, beat_count, done, short_slots, aborted,
                       expected_status[1], expected_status[2], expected_status[3]));
      wait_pclk_cycles(16);
    end

    // no beat beyond the expected ones
    drain = 1'b1;
    repeat (DRAIN_CYCLES)
      @(negedge clk);
    if (beat_index != beat_count)
      fail($sformatf("%0d beats received, %0d expected", beat_index, beat_count));
    read_status(done, short_slots, aborted);
    if (!status_matches(done, short_slots, aborted))
      fail($sformatf("status %0d %0d %0d, expected %0d %0d %0d", done, short_slots, aborted,
                     expected_status[1], expected_status[2], expected_status[3]));
    if (beat_errors != 0)
      fail($sformatf("%0d beat errors", beat_errors));
    if (failed)
      return;
    $display("test %s, case %s: %0d samples, %0d beats in %0d slots, status %0d %0d %0d, %0d clk cycles",
             test_name, case_name, sample_count, beat_count, expected_slots, done, short_slots, aborted, cycle);
  endtask

  task automatic finish_run();
    longint slot_cycles;
    string  misses;
    string  slots;

    check_case_end();
    if (failed)
      return;
    if (test_name == "workload") begin
      if (last_beats_seen < 2)
        fail("the workload needs at least two slots with beats");
      else begin
        slot_cycles = (last_beat_cycle[last_beats_seen - 1] - last_beat_cycle[0]) / longint'(last_beats_seen - 1);
        $display("FIGURE slot_cycles %0d", slot_cycles);
        if (slot_cycles > SLOT_CYCLES_LIMIT)
          fail($sformatf("slot_cycles %0d is above %0d", slot_cycles, SLOT_CYCLES_LIMIT));
      end
    end
    if (test_name == "outcomes" && refused_midwrites == 0)
      fail("no midwrite was refused");
    if (lost_slots > 0)
      fail($sformatf("%0d slots with a lane off the sent bursts, the first in %s", lost_slots, lost_summary));
    if (lane_misses[0] + lane_misses[1] > 0) begin
      misses = "";
      for (int lane = 1; lane >= 0; lane--)
        if (lane_misses[lane] > 0) begin
          slots = "slots";
          if (lane_misses[lane] == 1)
            slots = "slot";
          misses = {misses, $sformatf("lane %s misses %0d %s (tags%s), ", lane == 0 ? "A" : "B",
                                      lane_misses[lane], slots, lane_miss_tags[lane])};
        end
      fail($sformatf("lane check: %sthe first: %s", misses, lane_miss_first));
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // FOLLOWING CASES
  // Each case has its own library, so a case's configuration is written only after every slot of the
  // case before it has sent its beats. The status counters run on, so each case's counts are added
  // to those before it.
  task automatic run_next_case(input string name);
    check_case_end();
    if (failed)
      return;
    begin_case(name, 1'b1);
  endtask

  // After a core reset the counters start again from zero, so the case before is not counted.
  task automatic begin_case(input string name, input bit counted);
    logic [15:0] status_before [1:3];
    int          beats_before;

    beats_before = beat_index;
    status_before = expected_status;
    case_name = name;
    ingress_pace = case_pace(name);
    load_vectors();
    aborted_before = counted ? int'(status_before[3]) : 0;
    for (int k = 1; k <= 3; k++)
      expected_status[k] = expected_status[k] + (counted ? status_before[k] : 16'd0);
    watchdog_ns = watchdog_ns + case_time_ns();

    drain = 1'b0;
    apply_config(1'b0);
    if (beat_index != beats_before)
      fail($sformatf("%0d beats arrived between the cases", beat_index - beats_before));
    start_traffic();
  endtask

  // RESET RUNS
  task automatic wait_beats_flowing();
    int target;
    target = 1;
    if (beat_count > 1)
      target = $urandom_range(1, beat_count > 200 ? 200 : beat_count - 1);
    wait (beat_index >= target);
    @(negedge clk);
    #(random_offset_ns(period_ns));
  endtask

  // Either outcome is allowed for an access that starts within APB_RESET_WINDOW pclk cycles after rst_n rises.
  task automatic access_after_core_reset(input logic [11:0] address, input logic [31:0] reset_value, input string what);
    logic [31:0] value;
    logic        error;
    int          cycles;
    bit          abandoned;
    apb_transfer(1'b0, address, 32'h0, value, error, cycles, abandoned);
    if (abandoned)
      fail($sformatf("%s: access abandoned", what));
    if (error === 1'b1 && value !== 32'h0)
      fail($sformatf("%s: failed read returned %08h", what, value));
    if (error === 1'b0 && value !== reset_value)
      fail($sformatf("%s: read %08h, expected the reset value %08h", what, value, reset_value));
    $display("%s: apb_slverr %b after %0d cycles", what, error, cycles);
  endtask

  task automatic restart_case(input string what);
    wait (!ingress_busy);
    wait_pclk_cycles(APB_RESET_WINDOW + 1);
    reset_register_shadow();
    check_config_registers({what, ": reset value"});
    check_counters_clear({what, ": counters"});
    check_library_words(4);
    apply_config(1'b1);
    start_traffic();
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic        error;
    int          cycles;
    bit          abandoned;

    // core reset in mid-traffic, then an access in the first pclk cycle
    // The wait for the release starts inside the reset, because Verilator 5.046 can miss the fall of
    // rst_n, in the design as well, when a process starts to wait on rst_n in the same time step.
    start_traffic();
    wait_beats_flowing();
    pclk_stretch_ns = real'($urandom_range(1, 39));
    fork
      pulse_resets(1'b1, 1'b0, RESET_NS);
      begin
        #(RESET_NS / 2.0);
        @(posedge rst_n);
        access_after_core_reset(ADDR_NOM, 32'd96, "first access after rst_n");
      end
    join
    wait (!ingress_busy);
    wait_pclk_cycles(APB_RESET_WINDOW + 1);

    // access while rst_n is low
    @(negedge clk);
    #(random_offset_ns(period_ns));
    pclk_stretch_ns = real'($urandom_range(1, 39));
    fork
      pulse_resets(1'b1, 1'b0, RESET_NS);
      begin
        apb_transfer(1'b0, ADDR_NOM, 32'h0, value, error, cycles, abandoned);
        if (abandoned || error !== 1'b1 || value !== 32'h0)
          fail($sformatf("read during rst_n: %08h, apb_slverr %b, abandoned %0b", value, error, abandoned));
      end
    join

    library_reads_across_reset();
    library_writes_across_reset();
    resets_on_angle_results();
    restart_case("after rst_n");
    finish_run();
  endtask

  // A library read that the core has answered before rst_n falls can still complete normally, and it
  // must then carry the whole word. rst_n falls in 3 ns steps after the pclk edge at which the request
  // is taken, and the pclk period after that edge is stretched by 0, 12 or 24 ns, so that the
  // acknowledge is sampled at different points of the core's answer. Each read follows a normal read
  // of another word, which also checks that the library kept its contents.
  task automatic library_reads_across_reset();
    logic [31:0] value;
    logic        error;
    int          cycles;
    bit          abandoned;
    int          word;
    int          completed;
    int          refused;
    int          step;
    real         stretch_ns;
    real         delay_ns;

    wait_pclk_cycles(APB_RESET_WINDOW + 1);
    completed = 0;
    refused = 0;
    step = 0;
    for (int stretch = 0; stretch < 3; stretch++) begin
      stretch_ns = 12.0 * real'(stretch);
      for (int delay = 0; delay < RESET_READ_STEPS; delay++) begin
        delay_ns = 0.3 + 3.0 * real'(delay);
        word = (3 * step) % 256;
        apb_read_expect(ADDR_LIBRARY_FIRST + 12'(4 * word), library_value[word], 1'b0, "library read before rst_n");
        word = (3 * step + 1) % 256;
        fork
          apb_transfer(1'b0, ADDR_LIBRARY_FIRST + 12'(4 * word), 32'h0, value, error, cycles, abandoned);
          begin
            wait_pclk_cycles(2);
            pclk_stretch_ns = stretch_ns;
            #(delay_ns);
            pulse_resets(1'b1, 1'b0, RESET_NS);
          end
        join
        if (abandoned)
          fail($sformatf("library read across rst_n (%0.1f ns, stretch %0.0f ns) was abandoned",
                         delay_ns, stretch_ns));
        if (error === 1'b1 && value !== 32'h0)
          fail($sformatf("library read across rst_n (%0.1f ns, stretch %0.0f ns) failed and returned %08h",
                         delay_ns, stretch_ns, value));
        if (error === 1'b0 && value !== library_value[word])
          fail($sformatf("library read of word %0d across rst_n (%0.1f ns, stretch %0.0f ns) returned %08h, not %08h",
                         word, delay_ns, stretch_ns, value, library_value[word]));
        if (error === 1'b1)
          refused++;
        else
          completed++;
        wait_pclk_cycles(APB_RESET_WINDOW + 1);
        step++;
      end
    end
    $display("library reads across rst_n: %0d completed, %0d refused", completed, refused);
    if (completed == 0 || refused == 0)
      fail("the library reads across rst_n did not reach both outcomes");
  endtask

  // A library write that rst_n meets is held and performed whole once the core has left reset, so it
  // completes normally with its word new. rst_n falls in 3 ns steps from four pclk cycles before the
  // write's setup edge to 12 after it, and the word is read back 7 pclk cycles after rst_n rises. A
  // write whose setup edge comes after the fall may instead be refused, and must then leave its word as
  // it was. pclk is stretched by 0 to 11 ns before each step to move its edges against clk.
  task automatic library_writes_across_reset();
    localparam logic [31:0] OLD_WORD = 32'hA288_6EF0;
    localparam logic [31:0] NEW_WORD = 32'h1E24_8A20;
    localparam int          WORD = 200;             // pattern 100, outside every candidate set
    logic [11:0] address;
    logic [31:0] original;
    logic [31:0] value;
    logic        error;
    logic [31:0] read_value;
    logic        read_error;
    int          cycles;
    bit          abandoned;
    real         delay_ns;
    int          whole;
    int          refused;
    int          refused_late;
    int          changed;
    string       first_wrong;

    address = ADDR_LIBRARY_FIRST + 12'(4 * WORD);
    original = library_value[WORD];
    whole = 0;
    refused = 0;
    refused_late = 0;
    changed = 0;
    first_wrong = "";
    for (int step = 0; step < RESET_WRITE_STEPS; step++) begin
      delay_ns = -8.0 * PCLK_HALF_NS + 0.3 + 3.0 * real'(step);
      pclk_stretch_ns = real'((5 * step) % 12);
      apb_write_expect(address, OLD_WORD, 1'b0, "library word before the write across rst_n");

      // the setup edge is the fourth rising edge of pclk after the fork
      fork
        begin
          wait_pclk_cycles(3);
          apb_transfer(1'b1, address, NEW_WORD, value, error, cycles, abandoned);
        end
        begin
          @(posedge pclk);
          #(8.0 * PCLK_HALF_NS + delay_ns);
          pulse_resets(1'b1, 1'b0, RESET_NS);
          wait_pclk_cycles(APB_RESET_WINDOW + 1);
        end
      join
      if (abandoned)
        fail($sformatf("library write with rst_n %0.1f ns after its setup edge was abandoned", delay_ns));
      apb_transfer(1'b0, address, 32'h0, read_value, read_error, cycles, abandoned);
      if (abandoned || read_error !== 1'b0)
        fail($sformatf("read-back of the library write with rst_n %0.1f ns after its setup edge failed", delay_ns));

      if (error === 1'b0 && read_value === NEW_WORD) begin
        whole++;
      end else if (error === 1'b1 && read_value === OLD_WORD && delay_ns < 0.0) begin
        refused++;
      end else begin
        if (error === 1'b1 && read_value === OLD_WORD)
          refused_late++;
        else
          changed++;
        if (first_wrong == "")
          first_wrong = $sformatf("rst_n %0.1f ns after the setup edge: apb_slverr %b, word %08h", delay_ns, error, read_value);
      end
    end
    apb_write_expect(address, original, 1'b0, "library word after the writes across rst_n");

    $display("library writes across rst_n: %0d whole, %0d refused before the setup edge, %0d refused after it, %0d with a wrong outcome or word",
             whole, refused, refused_late, changed);
    if (refused_late + changed > 0)
      fail($sformatf("%0d of %0d library writes across rst_n failed or changed part of their word, the first with %s",
                     refused_late + changed, RESET_WRITE_STEPS, first_wrong));
  endtask

  // rst_n falls in each cycle in which the LS's CORDIC holds done, which must clear at once although no port
  // shows it. The case's first slot is taken at one sample a cycle, so these cycles count from its sample 0 as
  // the cut slots do. tb/ercolano_whitebox_tb.sv checks done there and fails reset_core when no reset met it.
  task automatic resets_on_angle_results();
    foreach (ANGLE_DONE_CYCLES[k]) begin
      reset_register_shadow();
      apply_config(1'b1);
      ingress_pace = PACE_FULL;
      timed_first = 0;
      timed_beat = -1;
      timed_start_cycle = -1;
      start_traffic();
      wait (timed_start_cycle >= 0);
      while (cycle < timed_start_cycle + longint'(ANGLE_DONE_CYCLES[k]))
        @(negedge clk);
      #(random_offset_ns(period_ns / 2.0));
      pulse_resets(1'b1, 1'b0, RESET_NS);
      wait (!ingress_busy);
      wait_pclk_cycles(APB_RESET_WINDOW + 1);
    end
    ingress_pace = PACE_HALF;
    timed_first = -1;
  endtask

  // presetn alone, idle or with an access in flight in each of its cycles; the core must not notice
  task automatic run_reset_apb();
    logic [31:0] value;
    logic        error;
    int          cycles;
    bit          abandoned;
    int          kind;
    int          delay;
    int          iteration;

    apb_loop_busy = 1'b1;
    start_traffic();
    iteration = 0;
    while (ingress_busy && iteration < 48) begin
      wait_pclk_cycles($urandom_range(10, 40));
      kind = iteration % 3;
      delay = (iteration / 3) % (core_access_cycles + 1);
      pclk_stretch_ns = real'($urandom_range(1, 39));
      fork
        begin
          if (kind == 0)
            apb_transfer(1'b0, ADDR_SLOTS_DONE, 32'h0, value, error, cycles, abandoned);
          else if (kind == 1)
            apb_transfer(1'b1, ADDR_THRESH, register_value[register_slot(ADDR_THRESH)], value, error, cycles, abandoned);
        end
        begin
          @(posedge pclk);
          wait_pclk_cycles(delay);
          #(APB_DRIVE_NS + random_offset_ns(2.0 * PCLK_HALF_NS - APB_DRIVE_NS - 1.0));
          pulse_resets(1'b0, 1'b1, RESET_NS);
          apb_read_expect(ADDR_NOM, register_value[register_slot(ADDR_NOM)], 1'b0, "first access after presetn");
        end
      join
      apb_read_expect(ADDR_ID, ID_VALUE, 1'b0, "ID after presetn");
      apb_read_expect(ADDR_LOOP, register_value[register_slot(ADDR_LOOP)], 1'b0, "LOOP after presetn");
      iteration++;
    end
    $display("presetn asserted %0d times during traffic", iteration);
    apb_loop_busy = 1'b0;
    finish_run();
  endtask

  // both resets from mid-traffic, then in each pclk cycle of a transfer to a core register
  task automatic run_reset_both();
    logic [31:0] value;
    logic        error;
    int          cycles;
    bit          abandoned;

    start_traffic();
    wait_beats_flowing();
    pclk_stretch_ns = real'($urandom_range(1, 39));
    fork
      pulse_resets(1'b1, 1'b1, RESET_NS);
      begin
        #(RESET_NS / 2.0);
        @(posedge presetn);
        access_after_core_reset(ADDR_NOM, 32'd96, "first access after both resets");
      end
    join
    wait (!ingress_busy);

    for (int kind = 0; kind < 2; kind++) begin
      for (int delay = 0; delay <= core_access_cycles; delay++) begin
        wait_pclk_cycles(APB_RESET_WINDOW + 1 + $urandom_range(0, 3));
        pclk_stretch_ns = real'($urandom_range(1, 39));
        fork
          begin
            if (kind == 0)
              apb_transfer(1'b1, ADDR_NOM, 32'd100 + 32'(delay), value, error, cycles, abandoned);
            else
              apb_transfer(1'b0, ADDR_SLOTS_DONE, 32'h0, value, error, cycles, abandoned);
          end
          begin
            @(posedge pclk);
            wait_pclk_cycles(delay);
            #(APB_DRIVE_NS + random_offset_ns(2.0 * PCLK_HALF_NS - APB_DRIVE_NS - 1.0));
            pulse_resets(1'b1, 1'b1, RESET_NS);
            access_after_core_reset(ADDR_NOM, 32'd96, $sformatf("first access after both resets in cycle %0d", delay));
          end
        join
        wait_pclk_cycles(APB_RESET_WINDOW + 1);
        apb_write_expect(ADDR_NOM, 32'd300 + 32'(delay), 1'b0, "write after both resets");
        apb_read_expect(ADDR_NOM, 32'd300 + 32'(delay), 1'b0, "read after both resets");
        apb_read_expect(ADDR_SLOTS_DONE, 32'h0, 1'b0, "SLOTS_DONE after both resets");
      end
    end

    // a last core reset returns NOM to its reset value
    @(negedge clk);
    #(random_offset_ns(period_ns));
    pulse_resets(1'b1, 1'b0, RESET_NS);
    restart_case("after both resets");
    finish_run();
  endtask

  // SECOND SEARCH RUN
  // In the case's first three slots (NOM 96, eight candidates, 49 positions) the first search starts at
  // sample 256 and runs ceil(8 / lanes) rounds of 256 reads and about 15 more. The second search then
  // takes at most 55 + 274 + (rounds - 1) * max(66, 12 lanes) + 2 cycles. No port shows its steps, so
  // the cuts and resets are spread over that estimate at fixed shares of it.
  function automatic int second_search_start(input int lanes);
    return 96 + 160 + ((8 + lanes - 1) / lanes) * 271;
  endfunction

  function automatic int second_search_cycles(input int lanes);
    int later;
    later = 12 * lanes > 66 ? 12 * lanes : 66;
    return 55 + 274 + ((8 + lanes - 1) / lanes - 1) * later + 2;
  endfunction

  // A cut slot of L samples at one sample a cycle closes L + 2 cycles after its sample 0, so each of
  // the first three case slots gets one that closes at its share of the second search.
  task automatic plan_second_search_cuts(input int lanes);
    int shares [] = '{5, 45, 90};          // percent
    int starts [$];
    int position;
    int length;
    position = 0;
    for (int n = 0; n < sample_count; n++) begin
      if (n == 0 || position == SLOT_SAMPLES || sample_vector[n + 1][31:24] != sample_vector[n][31:24]) begin
        starts.push_back(n);
        position = 0;
      end
      position++;
    end
    if (starts.size() < shares.size())
      fail($sformatf("case %s has %0d slots, fewer than the %0d cuts", case_name, starts.size(), shares.size()));
    foreach (shares[k]) begin
      length = second_search_start(lanes) + (shares[k] * second_search_cycles(lanes)) / 100 - 2;
      cut_before.push_back(starts[k]);
      cut_length.push_back(length);
      cut_count.push_back(0);
      $display("cut slot of %0d samples before slot %0d, %0d%% into the second search", length, k, shares[k]);
    end
    expected_status[2] = expected_status[2] + 16'(shares.size());
  endtask

  // rst_n falls at shares of the first slot's second search, which must leave nothing behind
  task automatic resets_in_second_search(input int lanes);
    int shares [] = '{15, 55, 80};         // percent
    int point;
    cut_before.delete();
    cut_length.delete();
    cut_count.delete();
    foreach (shares[k]) begin
      apply_config(1'b1);
      ingress_pace = PACE_FULL;
      timed_first = 0;
      timed_beat = -1;
      timed_start_cycle = -1;
      start_traffic();
      wait (timed_start_cycle >= 0);
      point = second_search_start(lanes) + (shares[k] * second_search_cycles(lanes)) / 100;
      while (cycle < timed_start_cycle + longint'(point))
        @(negedge clk);
      #(random_offset_ns(period_ns / 2.0));
      $display("rst_n falls %0d clk cycles after sample 0, %0d%% into the second search", point, shares[k]);
      pulse_resets(1'b1, 1'b0, RESET_NS);
      wait (!ingress_busy);
      wait_pclk_cycles(APB_RESET_WINDOW + 1);
      reset_register_shadow();
      check_config_registers("after rst_n in the second search: reset value");
      check_counters_clear("after rst_n in the second search: counters");
      if (beat_index != 0)
        fail($sformatf("%0d beats left a slot that rst_n dropped in its second search", beat_index));
    end
    timed_first = -1;
  endtask

  function automatic bit slot_full(input int slot);
    return fill_slot > slot || (fill_slot == slot && fill_position == SLOT_SAMPLES);
  endfunction

  // A read returns the counter at some cycle between its start and its completion, so the start is
  // taken before the transfer and the completion after it, which can only widen what a read allows.
  // The watch leaves the bus free for a pclk cycle between reads, or a midwrite waiting for it would
  // never get it.
  task automatic watch_aborted_steps();
    int          aborted_slots [$];
    logic [31:0] value;
    logic        error;
    int          cycles;
    bit          abandoned;
    longint      start;
    longint      finish;
    int          count;
    int          slot;

    for (int s = 0; s < slot_vector_count; s++)
      if (slot_vector[s + 1][3:0] == 4'd3)
        aborted_slots.push_back(s);
    foreach (aborted_slots[k]) begin
      step_seen[k] = -1;
      step_unseen[k] = -1;
    end

    while (!failed) begin
      wait (!apb_lock);
      apb_lock = 1'b1;
      start = cycle;
      apb_transfer(1'b0, ADDR_SLOTS_ABORTED, 32'h0, value, error, cycles, abandoned);
      finish = cycle;
      apb_lock = 1'b0;
      @(posedge pclk);
      if (abandoned || error !== 1'b0)
        fail($sformatf("SLOTS_ABORTED read failed (abandoned %0b, apb_slverr %b)", abandoned, error));
      count = int'(value[15:0]) - aborted_before;
      if (count < 0 || count > aborted_slots.size())
        fail($sformatf("SLOTS_ABORTED reads %0d, %0d before the case with %0d aborted slots",
                       value, aborted_before, aborted_slots.size()));
      foreach (aborted_slots[k]) begin
        slot = aborted_slots[k];
        if (count > k) begin
          if (!slot_full(slot) || finish < full_cycle[slot] + ABORT_STEP_EARLIEST)
            fail($sformatf("SLOTS_ABORTED stepped for slot %02h before %0d clk cycles after its 2,048th sample",
                           slot_vector[slot + 1][11:4], ABORT_STEP_EARLIEST));
          if (step_seen[k] < 0)
            step_seen[k] = finish;
        end else begin
          if (slot_full(slot) && start > full_cycle[slot] + ABORT_STEP_LATEST)
            fail($sformatf("SLOTS_ABORTED had not stepped for slot %02h %0d clk cycles after its 2,048th sample",
                           slot_vector[slot + 1][11:4], start - full_cycle[slot]));
          step_unseen[k] = start;
        end
      end
      if (count == aborted_slots.size() && !ingress_busy)
        break;
    end

    foreach (aborted_slots[k]) begin
      if (failed)
        break;
      slot = aborted_slots[k];
      $display("slot %02h aborted: SLOTS_ABORTED stepped %0d to %0d clk cycles after its 2,048th sample",
               slot_vector[slot + 1][11:4],
               step_unseen[k] > full_cycle[slot] ? step_unseen[k] - full_cycle[slot] : 0,
               step_seen[k] - full_cycle[slot]);
    end
    apb_loop_busy = 1'b0;
  endtask

  // the hazard slots with cuts, resets in the second search, the late window at the nominal rate,
  // then aborted slots with SLOTS_ABORTED watched
  task automatic run_second();
    logic [31:0] lanes;
    apb_read_value(ADDR_INFO, lanes, "INFO");
    if (lanes < 2 || lanes > 4)
      fail($sformatf("INFO reads %0d correlator lanes", lanes));
    plan_second_search_cuts(int'(lanes));
    start_traffic();
    check_case_end();
    if (failed)
      return;
    resets_in_second_search(int'(lanes));
    begin_case("nominal_late", 1'b0);
    run_next_case("aborts");
    apb_loop_busy = 1'b1;
    fork
      watch_aborted_steps();
    join_none
    finish_run();
  endtask

  // LIBRARY RUN
  task automatic rewrite_library();
    logic [31:0] value;
    int          words [$];
    int          base;
    int          count;
    int          pattern;

    // the candidate patterns of the configuration, two words each
    base = int'(register_value[register_slot(ADDR_CAND)][6:0]);
    count = int'(register_value[register_slot(ADDR_CAND)][12:8]);
    for (int j = 0; j < count; j++) begin
      pattern = (base + j) % 128;
      words.push_back(2 * pattern);
      words.push_back(2 * pattern + 1);
    end
    foreach (words[n])
      if (!library_known[words[n]]) begin
        apb_read_value(ADDR_LIBRARY_FIRST + 12'(4 * words[n]), value, "library word");
        note_write(ADDR_LIBRARY_FIRST + 12'(4 * words[n]), value);
      end

    while (!apb_loop_stop) begin
      foreach (words[n])
        apb_write_expect(ADDR_LIBRARY_FIRST + 12'(4 * words[n]), library_value[words[n]], 1'b0, "library rewrite");
      apb_read_expect(ADDR_LIBRARY_FIRST + 12'(4 * words[0]), library_value[words[0]], 1'b0, "library read-back");
    end
    apb_loop_busy = 1'b0;
  endtask

  task automatic run_library();
    apb_loop_busy = 1'b1;
    apb_loop_stop = 1'b0;
    start_traffic();
    fork
      rewrite_library();
    join_none
    wait (!ingress_busy);
    for (int waited = 0; waited < STATUS_WAIT && beat_index < beat_count; waited++)
      @(negedge clk);
    apb_loop_stop = 1'b1;
    wait (!apb_loop_busy);

    // new values in every fourth word once the slots are over
    for (int word = 0; word < 256; word += 4)
      apb_write_expect(ADDR_LIBRARY_FIRST + 12'(4 * word), ~{library_value[word][7:0], library_value[word][31:8]},
                       1'b0, "library new value");
    check_library_words(1);
    finish_run();
  endtask

  // SETUP
  task automatic setup();
    int test_number;
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= plusarg");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // Stepping B expects the model's beats with the gain drop.
    if (!$value$plusargs("stepping=%s", stepping))
      stepping = "a";
    case (stepping)
      "a": beats_file = "beats.hex";
      "b": beats_file = "beats_b.hex";
      default: begin
        beats_file = "beats.hex";
        fail($sformatf("unknown stepping %s", stepping));
      end
    endcase

    case (test_name)
      "basic":        test_number = 1;
      "workload":     test_number = 2;
      "nominal":      test_number = 3;
      "tail":         test_number = 4;
      "stalls":       test_number = 5;
      "outcomes":     test_number = 6;
      "offset":       test_number = 7;
      "samepreamble": test_number = 8;
      "reset_core":   test_number = 9;
      "reset_apb":    test_number = 10;
      "reset_both":   test_number = 11;
      "library":      test_number = 12;
      "weak":         test_number = 13;
      "second":       test_number = 14;
      default: begin
        test_number = 0;
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    case_name = (test_number >= 9 && test_number <= 11) ? "reset" : test_name;
    if (test_name == "samepreamble")
      next_cases = '{"shoulder", "closepair"};
    if (test_name == "weak")
      next_cases = '{"weak_shared", "weak_lanes", "kept_integral"};
    if (test_name == "nominal")
      next_cases = '{"tail", "offset"};
    void'($urandom(seed * 32 + test_number));

    // pclk edges fall 0.1 to 0.2 ns past a whole ns, clear of clk edges and of the bench's reset edges
    pclk_offset_ns = real'($urandom_range(0, 37)) + 0.1 + 0.1 * real'($urandom_range(0, 1000)) / 1000.0;
    pclk_stretch_ns = 0.0;

    cycle = 0;
    last_progress = 0;
    monitors_on = 1'b0;
    core_reset_seen = 1'b0;
    apb_reset_seen = 1'b0;
    ingress_busy = 1'b0;
    samples_taken = 0;
    drain = 1'b0;
    beat_index = 0;
    beat_errors = 0;
    lost_slots = 0;
    lost_summary = "";
    lane_errors = '{0, 0};
    lane_symbols = '{0, 0};
    lane_misses = '{0, 0};
    lane_miss_tags = '{"", ""};
    lane_miss_first = "";
    stall_left = 0;
    beat_pending = 1'b0;
    hold_pending = 1'b0;
    held_data = 24'h0;
    held_last = 1'b0;
    held_tag = 8'h0;
    last_beats_seen = 0;
    apb_loop_stop = 1'b0;
    apb_loop_busy = 1'b0;
    refused_midwrites = 0;
    midwrite_next = 0;
    cut_restore_busy = 1'b0;
    apb_lock = 1'b0;
    ready_watch = 1'b0;
    aborted_before = 0;
    fill_slot = -1;
    fill_position = SLOT_SAMPLES;
    fill_tag = 8'h0;
    timed_first = -1;
    timed_beat = 0;
    timed_start_cycle = 0;
    core_release_cycle = 0;
    core_release_ns = 0.0;
    core_access_cycles = APB_CORE_CYCLES;
    for (int word = 0; word < 256; word++) begin
      library_value[word] = 32'h0;
      library_known[word] = 1'b0;
    end
    for (int n = 0; n < 10; n++)
      register_value[n] = 32'h0;
    reset_register_shadow();

    load_vectors();
    if (test_name == "basic")
      plan_cut_slots();
    for (int n = 0; n <= MAX_BEATS; n++)
      stall_at_beat[n] = 0;
    watchdog_ns = case_time_ns();
    if (test_number >= 9)
      watchdog_ns = 2.5 * watchdog_ns;

    ingress_pace = case_pace(case_name);
    ready_mode = READY_ALWAYS;
    if (test_name == "nominal")
      ready_mode = READY_RANDOM;
    if (test_name == "stalls") begin
      ready_mode = READY_SWEEP;
      plan_stall_sweep();
    end

    rst_n = 1'b1;
    presetn = 1'b1;
    sb_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'h0;
    apb_addr = 12'h0;
    apb_wdata = 32'h0;
    apb_idle();
    drive_idle_sample();
    $display("test %s, case %s, stepping %s, seed %0d, clk %0.3f ns, pclk offset %0.3f ns",
             test_name, case_name, stepping, seed, period_ns, pclk_offset_ns);
  endtask

  // Outcomes runs at one sample a cycle so that a slot's window can land while the previous slot's
  // search is still running, and that search's end starts both the lanes and the next search.
  function automatic int case_pace(input string name);
    case (name)
      "workload", "outcomes", "closepair", "weak", "weak_shared", "weak_lanes", "kept_integral",
      "second", "aborts": return PACE_FULL;
      "nominal": return PACE_GAPS;
      "nominal_late": return PACE_EVEN;
      default: return PACE_HALF;
    endcase
  endfunction

  task automatic measure_core_access();
    logic [31:0] value;
    logic        error;
    bit          abandoned;
    apb_transfer(1'b0, ADDR_SLOTS_DONE, 32'h0, value, error, core_access_cycles, abandoned);
    if (abandoned || error !== 1'b0)
      fail("status read before traffic failed");
    $display("a core register read takes %0d pclk cycles", core_access_cycles);
  endtask

  // MAIN SEQUENCE
  initial begin
    setup();
    fork
      run_clk();
      run_pclk();
      run_watchdog();
    join_none

    // both domains in reset for 300 ns
    #(2.0 + random_offset_ns(period_ns));
    monitors_on = 1'b1;
    pulse_resets(1'b1, 1'b1, 300.0);
    wait_pclk_cycles(APB_RESET_WINDOW + 1);

    if (test_name == "basic")
      check_register_map();
    apply_config(1'b0);
    if (test_name == "basic" || test_name == "library")
      check_library_words(test_name == "basic" ? 8 : 1);
    measure_core_access();
    last_progress = cycle;

    case (test_name)
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_both": run_reset_both();
      "library":    run_library();
      "second":     run_second();
      default: begin
        start_traffic();
        foreach (next_cases[n])
          run_next_case(next_cases[n]);
        finish_run();
      end
    endcase
  end

  // APB MONITOR
  always @(negedge pclk) begin
    if (monitors_on) begin
      if (!presetn) begin
        if (apb_reset_seen && apb_ready !== 1'b0)
          fail("apb_ready is not 0 while presetn is low");
      end else begin
        if ($isunknown({apb_ready, apb_slverr}))
          fail($sformatf("unknown APB output: apb_ready %b apb_slverr %b", apb_ready, apb_slverr));
        if (apb_ready === 1'b1 && !(apb_sel && apb_enable))
          fail("apb_ready is 1 outside an access phase");
      end
    end
  end

endmodule
