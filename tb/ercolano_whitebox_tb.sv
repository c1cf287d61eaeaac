`timescale 1ns / 1ps

module ercolano_whitebox_tb;

  ercolano_tb bench ();

  // PROBES
  wire       core_reset_n    = bench.dut.rst_core_n;
  wire       library_reset_n = bench.dut.rst_library_n;
  wire       angle_done      = bench.dut.u_search.u_ls_solver.u_cordic.done;
  wire       ls_clock        = bench.dut.u_search.u_ls_solver.solver_clk;
  wire [2:0] search_state    = bench.dut.u_search.u_search_ctrl.state;
  wire [2:0] ls_state        = bench.dut.u_search.u_ls_solver.state;

  localparam logic [2:0] SEARCH_IDLE = 3'd0;   // search_ctrl IDLE
  localparam logic [2:0] SEARCH_RUN  = 3'd1;   // search_ctrl SEARCH
  localparam logic [2:0] LS_IDLE     = 3'd0;   // ls_solver IDLE

  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL: white-box: %s (test %s, %0.1f ns, clk cycle %0d)", message, bench.test_name, $realtime,
               bench.cycle);
    failed = 1'b1;
    $finish;
  endfunction

  // CORDIC DONE IN RESET
  // done is sampled just after each clk edge, so that a fall of rst_n can tell whether it met done high.
  logic angle_done_in_cycle = 1'b0;
  int   resets_on_angle_done = 0;

  always @(posedge bench.clk) begin
    #0.01;
    angle_done_in_cycle = angle_done;
  end

  always @(negedge bench.rst_n) begin
    if (angle_done_in_cycle)
      resets_on_angle_done++;
    #0.05;
    if (!core_reset_n && angle_done !== 1'b0)
      fail($sformatf("the CORDIC's done is %b just after rst_n fell", angle_done));
  end

  always @(negedge bench.clk)
    if (bench.core_reset_seen && !core_reset_n && angle_done !== 1'b0)
      fail($sformatf("the CORDIC's done is %b in the core reset", angle_done));

  // LS CLOCK GATE
  // The gate's enable is a register of the search control and the gate's latch passes it to the following
  // edge, so each edge of the LS clock is judged by the state two cycles before it. A fall of the core reset
  // opens the gate at once, so it clears that history.
  logic   ls_idle_1 = 1'b0;
  logic   ls_idle_2 = 1'b0;
  int     ls_edges = 0;
  longint ls_idle_cycles = 0;

  wire ls_idle = core_reset_n === 1'b1 && bench.test_mode === 1'b0 && bench.scan_en === 1'b0 &&
                 (search_state == SEARCH_IDLE || search_state == SEARCH_RUN) && ls_state == LS_IDLE;

  always @(posedge ls_clock)
    ls_edges++;

  always @(negedge core_reset_n) begin
    ls_idle_1 = 1'b0;
    ls_idle_2 = 1'b0;
  end

  always @(negedge bench.clk) begin
    if (ls_idle_2) begin
      ls_idle_cycles++;
      if (ls_edges != 0)
        fail("the LS clock rose while the LS was idle, out of reset and out of test mode");
    end
    ls_idle_2 = ls_idle_1;
    ls_idle_1 = ls_idle;
    ls_edges = 0;
  end

  // LIBRARY WRITER RESET
  // Each clk edge is sampled just after it, and edges are counted from the fall of the core reset. The
  // earliest edge is judged only when the delay chain has been out of reset long enough to be full of
  // ones, which is never the case at power-up.
  localparam real MINIMUM_RESET_NS = 200.0;
  localparam int  LIBRARY_FALL_FIRST = 9;
  localparam int  LIBRARY_FALL_LAST = 10;
  localparam int  CHAIN_FILL_EDGES = 9;

  real rst_n_fall_ns = 0.0;
  real rst_n_low_ns = 0.0;
  bit  rst_n_fallen = 1'b0;
  bit  core_released_once = 1'b0;
  bit  core_reset_before = 1'b0;
  bit  chain_full = 1'b0;
  bit  library_release_due = 1'b0;
  int  edges_in_reset = 0;
  int  edges_out_of_reset = 0;
  int  library_fall_edge = 0;
  int  library_resets_judged = 0;
  int  library_full_chains = 0;

  always @(negedge bench.rst_n) begin
    rst_n_fall_ns = $realtime;
    rst_n_fallen = 1'b1;
  end

  always @(posedge bench.rst_n)
    rst_n_low_ns = $realtime - rst_n_fall_ns;

  always @(posedge bench.clk) begin
    #0.01;
    if (rst_n_fallen && bench.test_mode === 1'b0) begin
      if (library_release_due) begin
        library_release_due = 1'b0;
        if (library_reset_n !== 1'b1)
          fail($sformatf("rst_library_n is %b one clk edge after the core reset's release", library_reset_n));
      end

      if (core_reset_n === 1'b0) begin
        if (edges_in_reset == 0) begin
          chain_full = core_released_once && edges_out_of_reset >= CHAIN_FILL_EDGES;
          library_fall_edge = 0;
        end
        edges_in_reset++;
        edges_out_of_reset = 0;
        if (library_reset_n === 1'b0 && library_fall_edge == 0) begin
          library_fall_edge = edges_in_reset;
          if (chain_full && library_fall_edge < LIBRARY_FALL_FIRST)
            fail($sformatf("rst_library_n fell %0d clk edges after the core reset", library_fall_edge));
        end
        core_reset_before = 1'b1;
      end else if (core_reset_n === 1'b1) begin
        if (core_reset_before && rst_n_low_ns >= MINIMUM_RESET_NS - 0.001) begin
          if (library_fall_edge == 0 || library_fall_edge > LIBRARY_FALL_LAST)
            fail($sformatf("rst_library_n did not fall within %0d clk edges of the core reset", LIBRARY_FALL_LAST));
          if (library_reset_n !== 1'b0)
            fail($sformatf("rst_library_n is %b at the core reset's release", library_reset_n));
          library_release_due = 1'b1;
          library_resets_judged++;
          library_full_chains += chain_full;
        end
        if (core_reset_before)
          core_released_once = 1'b1;
        core_reset_before = 1'b0;
        edges_in_reset = 0;
        edges_out_of_reset++;
      end
    end
  end

  // SUMMARY
  final begin
    $display("white-box: %0d core resets met the CORDIC's done, %0d idle LS cycles checked, %0d library %s",
             resets_on_angle_done, ls_idle_cycles, library_resets_judged,
             $sformatf("writer resets judged (%0d from a full chain)", library_full_chains));
    if (!failed && ls_idle_cycles == 0)
      $display("BENCH FAIL: white-box: no idle LS cycle was checked");
    if (!failed && library_resets_judged == 0)
      $display("BENCH FAIL: white-box: no core reset of the minimum length was judged at the library writer");
    if (!failed && bench.test_name == "reset_core" && resets_on_angle_done == 0)
      $display("BENCH FAIL: white-box: no core reset met the CORDIC's done, so ANGLE_DONE_CYCLES has moved");
  end

endmodule
