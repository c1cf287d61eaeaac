--- a/rtl/cancel_lane.v
+++ b/rtl/cancel_lane.v
@@ -20,6 +20,9 @@
   input  wire [2:0]  kp,
   input  wire [2:0]  ki,
   input  wire [3:0]  sb_shift,
+  input  wire        gain_drop_shift,      // symbol in stage 9 takes the lowered gains
+  input  wire        gain_drop_loop,       // symbol in stage 10 takes the lowered gains
+  output wire        gain_step,            // the shared count moves on
   output wire        ready,                // decision prefetch filled
   output wire        idle,                 // no symbol in flight, amplitude settled
 
@@ -112,6 +115,18 @@
 
   wire symbol_last = symbol_index == last_index;
 
+  // LOWERED GAINS
+  // The shift of stage 9 and the loop of stage 10 hold different symbols, so
+  // each takes the gains of its own symbol.
+  wire [2:0] kp_lowered = kp_held[2:1] != 2'd0 ? kp_held - 3'd2 : 3'd0;
+  wire [2:0] ki_lowered = ki_held[2:1] != 2'd0 ? ki_held - 3'd2 : 3'd0;
+  wire [2:0] kp_shift   = gain_drop_shift ? kp_lowered : kp_held;
+  wire [2:0] kp_loop    = gain_drop_loop ? kp_lowered : kp_held;
+  wire [2:0] ki_loop    = gain_drop_loop ? ki_lowered : ki_held;
+
+  // A symbol in stage 9 moves the count on until it stops.
+  assign gain_step = stage_valid[9] && !gain_drop_shift;
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage_valid  <= 14'd0;
@@ -489,8 +504,8 @@
   reg [7:0]  cancelled_re10;
   reg [7:0]  cancelled_im10;
 
-  wire [16:0] shifted_re = {{9{cancelled_re9[7]}}, cancelled_re9} << kp_held;
-  wire [16:0] shifted_im = {{9{cancelled_im9[7]}}, cancelled_im9} << kp_held;
+  wire [16:0] shifted_re = {{9{cancelled_re9[7]}}, cancelled_re9} << kp_shift;
+  wire [16:0] shifted_im = {{9{cancelled_im9[7]}}, cancelled_im9} << kp_shift;
   wire [16:0] operand_re = stage_valid[9] ? shifted_re : 17'd0;
   wire [16:0] operand_im = stage_valid[9] ? shifted_im : 17'd0;
 
@@ -527,8 +542,8 @@
     .load           (loop_load),
     .restart        (integral_clear),
     .angle          (angle_held),
-    .kp             (kp_held),
-    .ki             (ki_held),
+    .kp             (kp_loop),
+    .ki             (ki_loop),
     .value_re       (value_re10),
     .value_im       (value_im10),
     .value_sum      (value_sum10),
--- a/rtl/lane_engine.v
+++ b/rtl/lane_engine.v
@@ -181,6 +181,26 @@
   wire [5:0]  soft_re_b;
   wire [5:0]  soft_im_b;
   wire        write_idle;
+  wire        gain_step;
+
+  // GAIN DROP
+  // One count serves both lanes, which hold the same symbol in every stage.
+  // It follows the symbol in stage 9 and stops at 48, and gain_drop_loop
+  // carries its flag on with that symbol into the loop stage. Lane A steps
+  // it, because a plain copy of its stage 9 valid bit would take that
+  // register's name.
+  reg  [5:0] gain_count;
+  reg        gain_drop_loop;
+
+  wire       gain_drop_shift = gain_count == 6'd48;
+
+  always @(posedge clk) begin
+    if (pass_start)
+      gain_count <= 6'd0;
+    else if (gain_step)
+      gain_count <= gain_count + 6'd1;
+    gain_drop_loop <= gain_drop_shift;
+  end
 
   cancel_lane u_lane_a (
     .clk                   (clk),
@@ -201,6 +221,9 @@
     .kp                    (kp),
     .ki                    (ki),
     .sb_shift              (sb_shift),
+    .gain_drop_shift       (gain_drop_shift),
+    .gain_drop_loop        (gain_drop_loop),
+    .gain_step             (gain_step),
     .ready                 (ready_a),
     .idle                  (idle_a),
     .symbol_valid          (symbol_valid),
@@ -257,6 +280,9 @@
     .kp                    (kp),
     .ki                    (ki),
     .sb_shift              (sb_shift),
+    .gain_drop_shift       (gain_drop_shift),
+    .gain_drop_loop        (gain_drop_loop),
+    .gain_step             (),
     .ready                 (ready_b),
     .idle                  (idle_b),
     .symbol_valid          (symbol_valid),
