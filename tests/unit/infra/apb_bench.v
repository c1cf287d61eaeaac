`timescale 1ns / 1ps

// APB bench: register map, library words, status, latency and both resets against the handshake.
module apb_bench;

  // CLOCKS
  // The core clock runs slightly slow, so its phase against pclk drifts
  // through every value during the run.
  reg clk = 1'b0;
  reg pclk = 1'b0;

  always #6.007 clk = !clk;
  always #20 pclk = !pclk;

  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  wire rst_core_n;
  wire rst_library_n;
  wire rst_apb_n;

  sync_reset u_sync_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_core_n)
  );

  reset_delay #(
    .STAGES (8)
  ) u_delay_rst_library (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (rst_library_n)
  );

  sync_reset u_sync_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (1'b0),
    .rst_n_out (rst_apb_n)
  );

  // DEVICE
  reg         apb_sel = 1'b0;
  reg         apb_enable = 1'b0;
  reg         apb_write = 1'b0;
  reg  [11:0] apb_addr = 12'd0;
  reg  [31:0] apb_wdata = 32'd0;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;

  reg  [15:0] slots_done = 16'h1357;
  reg  [15:0] slots_short = 16'h2468;
  reg  [15:0] slots_aborted = 16'h9abc;
  reg         count_cycles = 1'b0;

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

  wire        library_request;
  wire        library_write;
  wire [9:0]  library_address;
  wire [7:0]  library_write_data;
  wire        library_done;
  wire [7:0]  library_read_data;
  wire [2:0]  load_done;
  wire [63:0] load_data;

  apb_regs #(
    .CORR_LANES (3)
  ) dut (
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
    .load_request       (3'b000),
    .load_pattern_0     (7'd0),
    .load_pattern_1     (7'd0),
    .load_pattern_2     (7'd0),
    .load_done          (load_done),
    .load_data          (load_data)
  );

  defparam u_pattern_lib.u_sram.u_macro.VERBOSE = 0;

  always @(posedge clk) begin
    if (count_cycles) begin
      slots_done <= slots_done + 16'd1;
    end
  end

  // BOOKKEEPING
  integer failures = 0;
  reg debug = 1'b0;
  integer accesses = 0;
  integer longest = 0;
  integer seed = 5;

  task fail;
    input [8*72-1:0] message;
    begin
      failures = failures + 1;
      if (failures < 30) begin
        $display("FAIL %0t: %0s", $time, message);
      end
    end
  endtask

  // PCLK EDGES
  // The master reads the count one ns after an edge, so the edge has always been counted.
  localparam HELD_WRITE_CYCLES = 13;   // release of rst_n to completion of a held library write

  integer pclk_edges = 0;
  integer release_edge = 0;
  integer held_checked = 0;
  integer held_longest = 0;

  always @(posedge pclk) begin
    pclk_edges = pclk_edges + 1;
  end

  always @(posedge rst_n) begin
    release_edge = pclk_edges;
  end

  // PORT RULES
  reg ready_before = 1'b0;

  always @(posedge pclk) begin
    if (apb_ready && !apb_sel) begin
      fail("apb_ready without a transfer");
    end
    if (apb_ready && ready_before) begin
      fail("apb_ready for two cycles");
    end
    if (apb_ready && !apb_enable) begin
      fail("apb_ready in a setup cycle");
    end
    ready_before <= apb_ready;
  end

  always @(negedge presetn) begin
    #0.1;
    if (apb_ready) begin
      fail("apb_ready while the APB side is in reset");
    end
  end

  // MASTER
  // Called right after a pclk edge. The setup cycle starts at once, and the
  // task returns right after the edge that ends the ready cycle, so a
  // following call starts back to back. An APB reset abandons the transfer.
  // A library write that meets the core reset is held past it, so it alone
  // may take longer than 12 cycles, and it must then complete within
  // HELD_WRITE_CYCLES of the release of rst_n.
  reg        result_error;
  reg [31:0] result_data;
  reg        result_completed;
  reg        result_core_reset;
  reg        result_held;
  integer    result_cycles;
  integer    result_after_release;

  task apb_access;
    input        write;
    input [11:0] address;
    input [31:0] data;
    reg          finished;
    integer      start_edge;
    begin
      start_edge = pclk_edges;
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = write;
      apb_addr = address;
      apb_wdata = data;
      result_cycles = 1;
      result_completed = 1'b0;
      result_core_reset = !rst_n;
      result_held = 1'b0;
      result_after_release = 0;
      finished = 1'b0;
      while (!finished) begin
        @(posedge pclk);
        if (!rst_n) begin
          result_core_reset = 1'b1;
        end
        if (!presetn) begin
          finished = 1'b1;
        end else if (apb_enable && apb_ready) begin
          result_error = apb_slverr;
          result_data = apb_rdata;
          result_completed = 1'b1;
          finished = 1'b1;
        end else if (result_cycles > 40) begin
          fail("transfer never completed");
          finished = 1'b1;
        end
        #1;
        if (!finished) begin
          apb_enable = 1'b1;
          result_cycles = result_cycles + 1;
        end
      end
      if (result_completed) begin
        accesses = accesses + 1;
        if (result_cycles > longest) begin
          longest = result_cycles;
        end
        if (result_cycles > 12 && !(write && address[11:10] == 2'b01 && result_core_reset)) begin
          fail("transfer took more than 12 pclk cycles");
        end
        if (result_error && result_data != 32'd0) begin
          fail("failed access returned data");
        end
        if (write && address[11:10] == 2'b01 && result_core_reset && !result_error && rst_n
            && release_edge > start_edge) begin
          result_held = 1'b1;
          result_after_release = pclk_edges - release_edge;
          held_checked = held_checked + 1;
          if (result_after_release > held_longest) begin
            held_longest = result_after_release;
          end
          if (result_after_release > HELD_WRITE_CYCLES) begin
            $display("  held library write completed %0d pclk cycles after the release", result_after_release);
            fail("held library write completed too late");
          end
        end
      end
    end
  endtask

  task apb_idle;
    begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
  endtask

  task pclk_cycles;
    input integer count;
    begin
      apb_idle;
      repeat (count) @(posedge pclk);
      #1;
    end
  endtask

  task expect_normal;
    input [8*40-1:0] what;
    begin
      if (!result_completed || result_error) begin
        $display("  %0s: completed %b, error %b", what, result_completed, result_error);
        fail("access did not complete normally");
      end
    end
  endtask

  task read_nom;
    begin
      apb_access(1'b0, 12'h004, 32'd0);
    end
  endtask

  // MODEL VECTORS
  reg [83:0] vectors [0:4095];
  integer    vector_count;
  integer    index;
  reg [3:0]  vector_write;
  reg [11:0] vector_address;
  reg [31:0] vector_data;
  reg [3:0]  vector_error;
  reg [31:0] vector_value;

  task run_vectors;
    begin
      $readmemh("apb_vectors.hex", vectors);
      vector_count = vectors[0];
      for (index = 1; index <= vector_count; index = index + 1) begin
        {vector_write, vector_address, vector_data, vector_error, vector_value} = vectors[index];
        apb_access(vector_write[0], vector_address, vector_data);
        if (!result_completed || result_error !== vector_error[0] || (!vector_write[0] && result_data !== vector_value)) begin
          $display("  access %0d: %s %h data %h -> error %b data %h, model error %b data %h", index,
                   vector_write[0] ? "write" : "read", vector_address, vector_data, result_error, result_data,
                   vector_error[0], vector_value);
          fail("register access differs from the model");
        end
        if ($random(seed) & 1) begin
          pclk_cycles($unsigned($random(seed)) % 3);
        end
      end
      apb_idle;
    end
  endtask

  // RESETS
  // kind 1 = presetn, 2 = rst_n, 3 = both, each held for the 200 ns minimum.
  task pulse_reset;
    input integer kind;
    input real    delay;
    begin
      #(delay);
      if (kind & 1) begin
        presetn = 1'b0;
      end
      if (kind & 2) begin
        rst_n = 1'b0;
      end
      #200;
      presetn = 1'b1;
      rst_n = 1'b1;
    end
  endtask

  integer outcome_normal;
  integer outcome_error;
  integer outcome_abandoned;
  integer held_writes;
  integer first_after_error;
  integer first_after_normal;

  reg [31:0] value_before;
  reg [31:0] value_written;
  reg [31:0] value_seen;
  reg [31:0] value_stable;
  reg [31:0] thresh_before;
  reg [11:0] target;
  integer    scenario;
  integer    kind;
  integer    wait_cycles;
  real       delay;

  // One access is cut by a reset that starts delay ns after its setup
  // cycle began, and the first access after the reset starts in the first
  // pclk cycle after the release.
  task reset_scenario;
    input integer reset_kind;
    input real    reset_delay;
    input         library_target;
    begin
      target = library_target ? 12'h5f0 : 12'h004;
      value_before = library_target ? $random(seed) : 96 + ($unsigned($random(seed)) % 600);
      value_written = library_target ? $random(seed) : 96 + ($unsigned($random(seed)) % 600);
      apb_access(1'b1, target, value_before);
      expect_normal("setup write");
      apb_access(1'b1, 12'h00c, 32'h00400010);
      apb_access(1'b0, 12'h00c, 32'd0);
      thresh_before = result_data;
      pclk_cycles($unsigned($random(seed)) % 3);

      if (debug) $display("%0t scenario kind %0d delay %0.3f library %b", $time, reset_kind, reset_delay, library_target);
      fork
        begin
          apb_access(1'b1, target, value_written);
          apb_idle;
        end
        pulse_reset(reset_kind, reset_delay);
      join

      if (!result_completed) begin
        outcome_abandoned = outcome_abandoned + 1;
        if (reset_kind == 2) begin
          fail("core reset left a transfer unanswered");
        end
      end else if (result_error) begin
        outcome_error = outcome_error + 1;
        if (library_target && reset_kind == 2) begin
          fail("library write failed for the core reset");
        end
      end else begin
        outcome_normal = outcome_normal + 1;
        if (library_target && reset_kind == 2 && result_core_reset) begin
          held_writes = held_writes + 1;
        end
      end
      apb_idle;

      // wait for the release, then start in the next pclk cycle
      while (!presetn || !rst_n) begin
        #1;
      end
      @(posedge pclk);
      #1;
      apb_access(1'b0, target, 32'd0);
      value_seen = result_data;
      if (!result_completed) begin
        fail("first access after the reset not answered");
      end else if (reset_kind == 1) begin
        expect_normal("first access after presetn");
        if (value_seen != value_before && value_seen != value_written) begin
          fail("APB reset left a value that was never written");
        end
      end else if (result_error) begin
        first_after_error = first_after_error + 1;
      end else begin
        first_after_normal = first_after_normal + 1;
        if (!library_target && value_seen != 32'd96) begin
          fail("core reset did not restore NOM");
        end
      end

      // later accesses complete normally and see no stale write
      pclk_cycles(6);
      apb_access(1'b0, target, 32'd0);
      expect_normal("later read");
      value_stable = result_data;
      if (reset_kind == 1) begin
        if (value_stable != value_seen) begin
          fail("value changed after the APB reset");
        end
        apb_access(1'b0, 12'h00c, 32'd0);
        if (result_data != thresh_before) begin
          fail("APB reset changed a core register");
        end
      end else if (!library_target && value_stable != 32'd96) begin
        $display("  NOM %0d after a core reset", value_stable);
        fail("stale write after the core reset");
      end else if (library_target && reset_kind == 2 && value_stable != value_written) begin
        $display("  word %h, written %h, before %h", value_stable, value_written, value_before);
        fail("library write across the core reset not whole");
      end else if (library_target && reset_kind == 3 && value_stable != value_before && value_stable != value_written) begin
        $display("  word %h, written %h, before %h", value_stable, value_written, value_before);
        fail("library write across both resets left part of a word");
      end
      pclk_cycles(20);
      apb_access(1'b0, target, 32'd0);
      expect_normal("last read");
      if (result_data != value_stable) begin
        fail("value changed long after the reset");
      end
      pclk_cycles(2);
    end
  endtask

  // EARLY LIBRARY WRITES
  // The APB side sees the core reset through a synchronizer, so a library write whose setup cycle is
  // one of the first three pclk cycles after rst_n falls may be held like one that the reset met, or
  // refused. rst_n falls at 1 ns steps through a pclk cycle and is held for 200 to 360 ns, and each
  // word is read back through the port once the core runs again.
  integer early_held [1:3];
  integer early_refused [1:3];
  integer early_cycle;
  integer early_step;
  reg     early_completed;
  reg     early_error;
  reg     early_was_held;
  real    early_fall;
  real    early_width;

  task early_write;
    input integer start_cycle;
    input real    fall_ns;
    input real    width_ns;
    begin
      target = 12'h400 + 4 * ($unsigned($random(seed)) % 256);
      value_before = $random(seed);
      value_written = $random(seed);
      apb_access(1'b1, target, value_before);
      expect_normal("library word before an early write");
      apb_idle;

      @(posedge pclk);
      #(fall_ns);
      rst_n = 1'b0;
      early_fall = $realtime;
      repeat (start_cycle) @(posedge pclk);
      #1;
      fork
        begin
          apb_access(1'b1, target, value_written);
          apb_idle;
        end
        begin
          #(width_ns - ($realtime - early_fall));
          rst_n = 1'b1;
        end
      join
      early_completed = result_completed;
      early_error = result_error;
      early_was_held = result_held;

      // the first six pclk cycles after the release may still refuse an access
      pclk_cycles(8);
      apb_access(1'b0, target, 32'd0);
      expect_normal("library read after an early write");
      if (!early_completed) begin
        fail("early library write left unanswered");
      end else if (!early_error && early_was_held && result_data === value_written) begin
        early_held[start_cycle] = early_held[start_cycle] + 1;
      end else if (early_error && result_data === value_before) begin
        early_refused[start_cycle] = early_refused[start_cycle] + 1;
      end else begin
        $display("  write in pclk cycle %0d after rst_n fell (%0.1f ns into a cycle): error %b, held %b, word %h, written %h, before %h",
                 start_cycle, fall_ns, early_error, early_was_held, result_data, value_written, value_before);
        fail("early library write neither held whole nor refused unchanged");
      end
      pclk_cycles(2);
    end
  endtask

  task early_writes;
    begin
      for (early_cycle = 1; early_cycle <= 3; early_cycle = early_cycle + 1) begin
        early_held[early_cycle] = 0;
        early_refused[early_cycle] = 0;
      end
      for (early_step = 0; early_step < 40; early_step = early_step + 1) begin
        for (early_cycle = 1; early_cycle <= 3; early_cycle = early_cycle + 1) begin
          early_width = 200.0 + ($unsigned($random(seed)) % 160000) / 1000.0;
          early_write(early_cycle, early_step + 0.5, early_width);
        end
      end
      for (early_cycle = 1; early_cycle <= 3; early_cycle = early_cycle + 1) begin
        $display("apb: library writes starting in pclk cycle %0d after rst_n fell: %0d held, %0d refused", early_cycle,
                 early_held[early_cycle], early_refused[early_cycle]);
      end
      if (early_held[1] + early_held[2] + early_held[3] == 0) begin
        fail("no early library write was held");
      end
    end
  endtask

  reg [15:0] done_low;
  reg [15:0] done_high;

  initial begin
    outcome_normal = 0;
    outcome_error = 0;
    outcome_abandoned = 0;
    held_writes = 0;
    first_after_error = 0;
    first_after_normal = 0;

    #210;
    rst_n = 1'b1;
    presetn = 1'b1;
    @(posedge pclk);
    #1;

    // An access in the first cycle after both resets waits for the APB side
    apb_access(1'b0, 12'h004, 32'd0);
    expect_normal("first access");
    pclk_cycles(2);

    // ID completes in its second cycle
    apb_access(1'b0, 12'h000, 32'd0);
    if (!result_completed || result_error || result_data != 32'h45524331 || result_cycles != 2) begin
      $display("  ID: completed %b error %b data %h cycles %0d", result_completed, result_error, result_data, result_cycles);
      fail("ID read");
    end

    // Register map against the model, back to back and with gaps
    run_vectors;
    $display("apb: %0d model accesses, longest %0d pclk cycles", vector_count, longest);

    // Status counters moving under the read
    pclk_cycles(1);
    count_cycles = 1'b1;
    for (index = 0; index < 20; index = index + 1) begin
      done_low = slots_done;
      apb_access(1'b0, 12'h018, 32'd0);
      done_high = slots_done;
      if (result_data[15:0] < done_low || result_data[15:0] > done_high || result_data[31:16] != 16'd0) begin
        fail("status read outside its access");
      end
    end
    count_cycles = 1'b0;

    // Accesses while the core is held in reset complete with an error
    apb_access(1'b1, 12'h7fc, 32'ha2886ef0);
    expect_normal("library write before a core reset");
    pclk_cycles(1);
    rst_n = 1'b0;
    pclk_cycles(3);
    for (index = 0; index < 4; index = index + 1) begin
      apb_access(index[0], 12'h004, 32'd200);
      if (!result_completed || !result_error) begin
        fail("access during a core reset");
      end
    end
    apb_access(1'b0, 12'h000, 32'd0);
    if (!result_completed || result_error || result_data != 32'h45524331) begin
      fail("ID during a core reset");
    end
    apb_access(1'b1, 12'h7fc, 32'h1e248a20);
    if (!result_completed || !result_error) begin
      fail("library write during a core reset");
    end
    pclk_cycles(2);
    rst_n = 1'b1;
    pclk_cycles(8);
    apb_access(1'b0, 12'h7fc, 32'd0);
    expect_normal("library read after a refused write");
    if (result_data !== 32'ha2886ef0) begin
      fail("library write during a core reset changed its word");
    end

    // Library writes that start in the first three pclk cycles after rst_n falls
    early_writes;

    // Each reset in each pclk cycle of a transfer, then at random points
    for (kind = 1; kind <= 3; kind = kind + 1) begin
      for (scenario = 0; scenario < 16; scenario = scenario + 1) begin
        delay = scenario * 40.0 + ($unsigned($random(seed)) % 40000) / 1000.0;
        reset_scenario(kind, delay, 1'b0);
        delay = scenario * 40.0 + ($unsigned($random(seed)) % 40000) / 1000.0;
        reset_scenario(kind, delay, 1'b1);
      end
    end
    for (scenario = 0; scenario < 150; scenario = scenario + 1) begin
      kind = 1 + ($unsigned($random(seed)) % 3);
      delay = ($unsigned($random(seed)) % 600000) / 1000.0;
      reset_scenario(kind, delay, $random(seed));
    end

    $display("apb: cut transfers: %0d normal, %0d error, %0d abandoned", outcome_normal, outcome_error, outcome_abandoned);
    $display("apb: library writes held across a core reset: %0d", held_writes);
    $display("apb: held library writes: %0d, the latest %0d pclk cycles after the release of rst_n", held_checked,
             held_longest);
    $display("apb: first access after a core reset: %0d error, %0d normal", first_after_error, first_after_normal);
    $display("apb: %0d accesses, longest %0d pclk cycles", accesses, longest);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
