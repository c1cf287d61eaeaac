// Unit testbench of search_engine against vectors from the reference model.
`timescale 1ns / 1ps

module search_bench;

  parameter CORR_LANES = 3;
  parameter LOAD_LATENCY = 10;         // load request to load_done, in cycles
  parameter MAX_SLOTS = 32;
  parameter TIMEOUT = 20000;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6 clk = ~clk;

  // DEVICE UNDER TEST
  reg         start = 1'b0;
  reg         abort = 1'b0;
  reg  [9:0]  nom = 10'd96;
  reg  [6:0]  cand_base = 7'd0;
  reg  [4:0]  cand_count = 5'd16;
  reg  [7:0]  thr_rel = 8'd16;
  reg  [10:0] thr_abs = 11'd64;
  wire        busy;
  wire        done;
  wire        found;
  wire [10:0] position_a;
  wire [10:0] position_b;
  wire [6:0]  pattern_a;
  wire [6:0]  pattern_b;
  wire [11:0] gain_a_re;
  wire [11:0] gain_a_im;
  wire [11:0] gain_b_re;
  wire [11:0] gain_b_im;
  wire [11:0] angle_a;
  wire [11:0] angle_b;
  wire        read_valid;
  wire [10:0] read_position;
  wire [23:0] read_data;
  wire        load_request;
  wire [6:0]  load_pattern;
  reg         load_done = 1'b0;
  reg  [63:0] load_data = 64'd0;

  search_engine #(
    .CORR_LANES (CORR_LANES)
  ) u_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .start         (start),
    .abort         (abort),
    .nom           (nom),
    .cand_base     (cand_base),
    .cand_count    (cand_count),
    .thr_rel       (thr_rel),
    .thr_abs       (thr_abs),
    .burst_length  (11'd1024),
    .busy          (busy),
    .done          (done),
    .found         (found),
    .position_a    (position_a),
    .position_b    (position_b),
    .pattern_a     (pattern_a),
    .pattern_b     (pattern_b),
    .gain_a_re     (gain_a_re),
    .gain_a_im     (gain_a_im),
    .gain_b_re     (gain_b_re),
    .gain_b_im     (gain_b_im),
    .angle_a       (angle_a),
    .angle_b       (angle_b),
    .read_valid    (read_valid),
    .read_position (read_position),
    .read_data     (read_data),
    .load_request  (load_request),
    .load_pattern  (load_pattern),
    .load_done     (load_done),
    .load_data     (load_data)
  );

  // VECTORS
  reg [23:0]  samples [0:MAX_SLOTS*2048-1];
  reg [7:0]   library_bytes [0:1023];
  reg [59:0]  configs [0:MAX_SLOTS];
  reg [111:0] expected_words [0:MAX_SLOTS-1];
  reg [29:0]  expected_entries [0:MAX_SLOTS*32-1];
  reg [11:0]  expected_thresholds [0:MAX_SLOTS-1];
  integer     slot;
  integer     errors = 0;

  // SLOT MEMORY
  // Data are driven only in the fourth cycle after the request, and a changing
  // pattern is driven in every other cycle so that a misaligned capture shows.
  reg [3:0]  read_pipe = 4'd0;
  reg [10:0] read_pipe_position [0:3];
  reg [23:0] noise = 24'h5a5a5a;

  always @(posedge clk) begin
    read_pipe <= {read_pipe[2:0], read_valid};
    read_pipe_position[0] <= read_position;
    read_pipe_position[1] <= read_pipe_position[0];
    read_pipe_position[2] <= read_pipe_position[1];
    read_pipe_position[3] <= read_pipe_position[2];
    noise <= {noise[22:0], noise[23] ^ noise[22] ^ noise[21] ^ noise[16]};
  end

  assign read_data = read_pipe[3] ? samples[slot * 2048 + read_pipe_position[3]] : noise;

  // PATTERN LIBRARY
  // A request is taken when the model is idle and holds until its done. Pattern and
  // request must not change while it is served.
  reg        load_busy = 1'b0;
  integer    load_timer;
  reg [6:0]  load_taken;
  integer    loads = 0;
  integer    byte_index;

  always @(posedge clk) begin
    load_done <= 1'b0;
    if (!load_busy && load_request && !load_done) begin
      load_busy <= 1'b1;
      load_timer <= LOAD_LATENCY - 1;
      load_taken <= load_pattern;
    end else if (load_busy) begin
      if (!load_request || (load_pattern != load_taken)) begin
        $display("ERROR load request changed before done");
        errors = errors + 1;
      end
      if (load_timer == 1) begin
        load_busy <= 1'b0;
        load_done <= 1'b1;
        loads = loads + 1;
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
          load_data[8*byte_index +: 8] <= library_bytes[8 * load_taken + byte_index];
      end
      load_timer <= load_timer - 1;
    end
  end

  // LANE PEAKS
  // Every peak handed to the pairing, empty ones included, must match the model's
  // entry list in candidate order, and the threshold must match when they arrive.
  integer entry_count = 0;
  reg [29:0] expected_entry;
  wire [4:0] entry_candidate = u_search.u_search_ctrl.offload_candidate;
  wire [29:0] entry_seen = {u_search.entry_valid, u_search.entry_magnitude,
                            {1'b0, nom} - 11'd96 + {3'd0, u_search.entry_offset}, u_search.entry_pattern};

  always @(posedge clk) begin
    if (start)
      entry_count = 0;
    else if (u_search.u_search_ctrl.offload_active && u_search.u_search_ctrl.searching
             && (entry_candidate < cand_count)) begin
      expected_entry = expected_entries[slot * 32 + entry_count];
      if (expected_entry[29] ? (entry_seen != expected_entry) : entry_seen[29]) begin
        $display("ERROR slot %0d entry %0d expected %h seen %h", slot, entry_count, expected_entry, entry_seen);
        errors = errors + 1;
      end
      if (u_search.u_peak_pair.threshold != expected_thresholds[slot]) begin
        $display("ERROR slot %0d threshold expected %0d seen %0d", slot, expected_thresholds[slot],
                 u_search.u_peak_pair.threshold);
        errors = errors + 1;
      end
      entry_count = entry_count + 1;
    end
  end

  // LS START
  // The model's second peak decides whether the LS runs, so an abort on a zero
  // determinant is told apart from one without a pair.
  reg ls_started = 1'b0;

  always @(posedge clk) begin
    if (start)
      ls_started <= 1'b0;
    else if (u_search.u_search_ctrl.ls_start)
      ls_started <= 1'b1;
  end

  // CHECKS
  task run_slot;
    input integer index;
    reg [59:0]  word;
    reg [111:0] expected;
    integer     cycles;
    integer     abort_cycle;
    reg         abort_mode;
    reg [111:0] seen;
    begin
      word = configs[index + 1];
      expected = expected_words[index];
      nom = word[9:0];
      cand_base = word[16:10];
      cand_count = word[21:17];
      thr_rel = word[29:22];
      thr_abs = word[40:30];
      abort_cycle = word[56:41];
      abort_mode = word[57];
      slot = index;

      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      if (abort_cycle != 0) begin
        // 16'hffff: three cycles into the first LS pattern load, 16'hfffe: twenty
        // cycles into the LS reads, otherwise a fixed cycle after the start
        if (abort_cycle == 16'hffff) begin
          while (u_search.u_search_ctrl.state != 3'd3)
            @(negedge clk);
          repeat (3) @(negedge clk);
        end else if (abort_cycle == 16'hfffe) begin
          while (!u_search.u_ls_solver.read_valid)
            @(negedge clk);
          repeat (20) @(negedge clk);
        end else begin
          repeat (abort_cycle - 1) @(negedge clk);
        end
        if (done) begin
          $display("ERROR slot %0d done before the abort", index);
          errors = errors + 1;
        end
        abort = 1'b1;
        start = abort_mode;
        @(negedge clk);
        abort = 1'b0;
        start = 1'b0;
        if (!abort_mode) begin
          repeat (10) begin
            if (busy || done) begin
              $display("ERROR slot %0d busy or done after the abort", index);
              errors = errors + 1;
            end
            @(negedge clk);
          end
          start = 1'b1;
          @(negedge clk);
          start = 1'b0;
        end
      end

      cycles = 1;
      while (!done && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles = cycles + 1;
      end

      if (entry_count != 2 * cand_count) begin
        $display("ERROR slot %0d %0d entries", index, entry_count);
        errors = errors + 1;
      end
      seen = {found, position_a, position_b, pattern_a, pattern_b,
              gain_a_re, gain_a_im, gain_b_re, gain_b_im, angle_a, angle_b};
      if (cycles >= TIMEOUT) begin
        $display("ERROR slot %0d timeout", index);
        errors = errors + 1;
      end else if (expected[108] != found || (found && seen != expected[108:0])) begin
        $display("ERROR slot %0d expected %h seen %h", index, expected[108:0], seen);
        errors = errors + 1;
      end else if (expected[109] != ls_started) begin
        $display("ERROR slot %0d LS started %0d, expected %0d", index, ls_started, expected[109]);
        errors = errors + 1;
      end else begin
        $display("slot %0d found %0d A %0d/%0d B %0d/%0d cycles %0d", index, found,
                 position_a, pattern_a, position_b, pattern_b, cycles);
      end

      @(negedge clk);
      if (busy) begin
        $display("ERROR slot %0d busy after done", index);
        errors = errors + 1;
      end
      repeat (5) @(negedge clk);
    end
  endtask

  initial begin
    $readmemh("samples.hex", samples);
    $readmemh("library.hex", library_bytes);
    $readmemh("config.hex", configs);
    $readmemh("expect.hex", expected_words);
    $readmemh("entries.hex", expected_entries);
    $readmemh("threshold.hex", expected_thresholds);
    slot = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (integer index = 0; index < configs[0]; index = index + 1)
      run_slot(index);
    if (errors == 0)
      $display("PASS search_engine CORR_LANES %0d, %0d slots, %0d loads", CORR_LANES, configs[0], loads);
    else
      $display("FAIL search_engine CORR_LANES %0d, %0d errors", CORR_LANES, errors);
    $finish;
  end

  // read port never idles with a stale request
  always @(posedge clk) begin
    if (read_valid && !busy && rst_n) begin
      $display("ERROR read while idle");
      errors = errors + 1;
    end
  end

endmodule
