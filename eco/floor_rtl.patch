--- a/rtl/rate_unit.sv
+++ b/rtl/rate_unit.sv
@@ -3,7 +3,8 @@
 // group still expects results, one reservation at a time. One shared engine turns the buffered Grams into rates in
 // turn, and a group whose fourth rate is written joins the completion queue, as does an invalid group at once.
 // A repeated user's rate is written as 0, so that it adds nothing to the sum; the frame sends the repeated code in
-// its beat from the head slot's flags, which stand still until the group is retired.
+// its beat from the head slot's flags, which stand still until the group is retired. A rate below the floor of
+// 0.25 bit/s/Hz is written as 0 as well, so that it is returned as 0 and adds nothing to the sum.
 module rate_unit
   import bd_pkg::*;
 (
@@ -32,6 +33,7 @@
 
   localparam int QUEUE_DEPTH = LANES + 1;
   localparam logic [2:0] SOURCE_INVALID = 3'd4;
+  localparam logic [23:0] RATE_FLOOR = 24'h004000;
 
   // lane slots, as seen by the engine, the queue and the frames
   logic              head_valid [LANES];
@@ -58,6 +60,7 @@
   logic              engine_busy;
   logic              engine_done;
   logic [23:0]       engine_value;
+  logic              engine_floored;
   logic [1:0]        engine_lane;
   logic [1:0]        engine_user;
   logic              engine_dup;
@@ -205,7 +208,7 @@
         // read by the sign-off's front end as a write to user 0 alone.
         for (int u = 0; u < 4; u++) begin
           if (engine_user == 2'(u)) begin
-            lane_rates[24*u +: 24] <= engine_dup ? 24'd0 : engine_value;
+            lane_rates[24*u +: 24] <= engine_dup || engine_floored ? 24'd0 : engine_value;
           end
         end
       end
@@ -286,6 +289,9 @@
     .value    (engine_value)
   );
 
+  // Rate floor
+  assign engine_floored = engine_value < RATE_FLOOR;
+
   // Completion queue
   assign push_lane = engine_done && computed[engine_lane] == 3'd3;
 
