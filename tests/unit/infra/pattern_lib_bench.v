`timescale 1ns / 1ps

// Pattern library bench: port 0 byte access, pattern loads, priority and the same-byte conflict.
module pattern_lib_bench;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6 clk = !clk;

  reg        library_request = 1'b0;
  reg        library_write = 1'b0;
  reg [9:0]  library_address = 10'd0;
  reg [7:0]  library_write_data = 8'd0;
  wire       library_done;
  wire [7:0] library_read_data;
  reg  [2:0] load_request = 3'b000;
  reg  [6:0] load_pattern [0:2];
  wire [2:0] load_done;
  wire [63:0] load_data;

  pattern_lib dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_library_n      (rst_n),
    .library_request    (library_request),
    .library_write      (library_write),
    .library_address    (library_address),
    .library_write_data (library_write_data),
    .library_done       (library_done),
    .library_read_data  (library_read_data),
    .load_request       (load_request),
    .load_pattern_0     (load_pattern[0]),
    .load_pattern_1     (load_pattern[1]),
    .load_pattern_2     (load_pattern[2]),
    .load_done          (load_done),
    .load_data          (load_data)
  );

  defparam dut.u_sram.u_macro.VERBOSE = 0;

  reg [7:0] reference [0:1023];

  integer cycle = 0;
  integer failures = 0;
  integer checks = 0;
  integer seed = 11;
  integer index;
  integer client;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task fail;
    input [8*64-1:0] message;
    begin
      failures = failures + 1;
      if (failures < 20) begin
        $display("FAIL cycle %0d: %0s", cycle, message);
      end
    end
  endtask

  task next_cycle;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  // PORT 0
  // Expected done and read data of each request, three cycles after it.
  reg       port0_expect_done [0:7];
  reg       port0_expect_read [0:7];
  reg [7:0] port0_expect_data [0:7];

  always @(posedge clk) begin
    if (library_done !== port0_expect_done[(cycle + 5) % 8]) begin
      fail("library_done at the wrong cycle");
    end
    if (port0_expect_read[(cycle + 5) % 8]) begin
      checks = checks + 1;
      if (library_read_data !== port0_expect_data[(cycle + 5) % 8]) begin
        fail("library_read_data");
      end
    end
    port0_expect_done[(cycle + 5) % 8] = 1'b0;
    port0_expect_read[(cycle + 5) % 8] = 1'b0;
  end

  // Drives one port 0 request in the current cycle. A write updates the
  // reference at once, and a read expects the reference at the request.
  task port0;
    input       valid;
    input       write;
    input [9:0] address;
    input [7:0] data;
    begin
      library_request = valid;
      library_write = write;
      library_address = address;
      library_write_data = data;
      port0_expect_done[cycle % 8] = valid;
      port0_expect_read[cycle % 8] = valid && !write;
      port0_expect_data[cycle % 8] = reference[address];
      if (valid && write) begin
        reference[address] = data;
      end
    end
  endtask

  // LOAD MONITOR
  reg [63:0] load_expect [0:2];
  reg        load_expected [0:2];
  integer    load_count [0:2];
  integer    load_order [0:15];
  integer    loads_seen = 0;

  always @(posedge clk) begin
    if (load_done != 3'b000 && load_done != 3'b001 && load_done != 3'b010 && load_done != 3'b100) begin
      fail("load_done names more than one client");
    end
    for (client = 0; client < 3; client = client + 1) begin
      if (load_done[client]) begin
        checks = checks + 1;
        load_count[client] = load_count[client] + 1;
        if (loads_seen < 16) begin
          load_order[loads_seen] = client;
        end
        loads_seen = loads_seen + 1;
        if (!load_expected[client]) begin
          fail("load_done without a request");
        end
        if (load_data !== load_expect[client]) begin
          $display("client %0d pattern %0d: load_data %h, expected %h", client, load_pattern[client], load_data, load_expect[client]);
          fail("load_data");
        end
        load_expected[client] = 1'b0;
      end
    end
  end

  // Clients drop their request in the cycle after load_done, as a
  // registered client does.
  always @(posedge clk) begin
    #1;
    for (client = 0; client < 3; client = client + 1) begin
      if (load_done[client]) begin
        load_request[client] = 1'b0;
      end
    end
  end

  function [63:0] pattern_bytes;
    input [6:0] pattern;
    integer byte_index;
    begin
      for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin
        pattern_bytes[8 * byte_index +: 8] = reference[{pattern, 3'd0} + byte_index];
      end
    end
  endfunction

  task start_load;
    input integer which;
    input [6:0]   pattern;
    begin
      load_pattern[which] = pattern;
      load_request[which] = 1'b1;
      load_expect[which] = pattern_bytes(pattern);
      load_expected[which] = 1'b1;
    end
  endtask

  task wait_loads;
    integer timeout;
    begin
      timeout = 0;
      while ((load_request != 3'b000) && (timeout < 200)) begin
        next_cycle;
        timeout = timeout + 1;
      end
      if (timeout >= 200) begin
        fail("load never completed");
      end
      next_cycle;
    end
  endtask

  // SAME-BYTE CONFLICT
  // The load is granted in cycle g and issues byte j in cycle g + j. The
  // write of byte j is issued in cycle g + j + offset. A write one cycle
  // before the read or in the same cycle must be seen, a write one cycle
  // after it must not.
  task conflict_case;
    input integer byte_index;
    input integer offset;
    reg [6:0] pattern;
    reg [7:0] new_byte;
    reg [63:0] expected;
    integer step;
    begin
      pattern = $random(seed);
      new_byte = ~reference[{pattern, 3'd0} + byte_index];
      expected = pattern_bytes(pattern);
      if (offset <= 0) begin
        expected[8 * byte_index +: 8] = new_byte;
      end
      for (step = -2; step < 10; step = step + 1) begin
        if (step == 0) begin
          start_load(0, pattern);
          load_expect[0] = expected;
        end
        if (step == byte_index + offset) begin
          port0(1'b1, 1'b1, {pattern, 3'd0} + byte_index, new_byte);
        end else begin
          port0(1'b0, 1'b0, 10'd0, 8'd0);
        end
        next_cycle;
      end
      port0(1'b0, 1'b0, 10'd0, 8'd0);
      wait_loads;
    end
  endtask

  integer offset;
  integer round;

  initial begin
    for (index = 0; index < 8; index = index + 1) begin
      port0_expect_done[index] = 1'b0;
      port0_expect_read[index] = 1'b0;
    end
    for (client = 0; client < 3; client = client + 1) begin
      load_pattern[client] = 7'd0;
      load_expected[client] = 1'b0;
      load_count[client] = 0;
    end
    #30;
    rst_n = 1'b1;
    next_cycle;

    // Fill by back-to-back writes, read back by back-to-back reads
    for (index = 0; index < 1024; index = index + 1) begin
      port0(1'b1, 1'b1, index, $random(seed));
      next_cycle;
    end
    for (index = 0; index < 1024; index = index + 1) begin
      port0(1'b1, 1'b0, index, 8'd0);
      next_cycle;
    end
    port0(1'b0, 1'b0, 10'd0, 8'd0);
    repeat (4) next_cycle;

    // Loads by every client
    for (round = 0; round < 40; round = round + 1) begin
      start_load(round % 3, $random(seed));
      wait_loads;
    end

    // Fixed priority with all three requesting together
    loads_seen = 0;
    start_load(2, 7'd5);
    start_load(1, 7'd6);
    start_load(0, 7'd7);
    wait_loads;
    if (loads_seen != 3 || load_order[0] != 0 || load_order[1] != 1 || load_order[2] != 2) begin
      fail("priority order 0, 1, 2");
    end

    // Lane B waits while the search keeps asking
    loads_seen = 0;
    start_load(2, 7'd9);
    start_load(0, 7'd10);
    while (!load_done[0]) begin
      next_cycle;
    end
    next_cycle;
    start_load(0, 7'd11);
    wait_loads;
    if (loads_seen != 3 || load_order[0] != 0 || load_order[1] != 0 || load_order[2] != 2) begin
      fail("search before lane B");
    end

    // Same-byte conflict, every byte of a pattern, write one cycle before, with and after the read
    for (index = 0; index < 8; index = index + 1) begin
      for (offset = -1; offset <= 1; offset = offset + 1) begin
        conflict_case(index, offset);
      end
    end

    // Port 0 reads and writes of other bytes while a load runs
    for (round = 0; round < 20; round = round + 1) begin
      start_load(1, $random(seed));
      for (index = 0; index < 12; index = index + 1) begin
        if ($random(seed) & 1) begin
          port0(1'b1, 1'b0, $random(seed), 8'd0);
        end else begin
          port0(1'b0, 1'b0, 10'd0, 8'd0);
        end
        next_cycle;
      end
      port0(1'b0, 1'b0, 10'd0, 8'd0);
      wait_loads;
    end

    repeat (5) next_cycle;
    $display("pattern_lib: %0d checks, loads by client %0d %0d %0d", checks, load_count[0], load_count[1], load_count[2]);
    if (failures == 0 && checks > 1100) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
