--- a/rtl/rate_unit.sv
+++ b/rtl/rate_unit.sv
@@ -2,6 +2,8 @@
 // buffer and the four user rates of its group. A lane's result is reserved only when its buffer is empty and its
 // group still expects results, one reservation at a time. One shared engine turns the buffered Grams into rates in
 // turn, and a group whose fourth rate is written joins the completion queue, as does an invalid group at once.
+// A repeated user's rate is written as 0, so that it adds nothing to the sum; the frame sends the repeated code in
+// its beat from the head slot's flags, which stand still until the group is retired.
 module rate_unit
   import bd_pkg::*;
 (
@@ -73,6 +75,7 @@
   logic [2:0]        retire_source;
   logic [383:0]      rates_all;
   logic [39:0]       tags;
+  logic [15:0]       dups_all;
 
   // Context acceptance
   assign ctx_ready = ctx_bad ? !bad_valid : !(head_valid[ctx_lane] && next_valid[ctx_lane]);
@@ -211,6 +214,7 @@
     assign res_ready[l] = lane_reserved;
     assign rates_all[96*l +: 96] = lane_rates;
     assign tags[8*l +: 8] = lane_head_tag;
+    assign dups_all[4*l +: 4] = lane_head_dup;
     assign head_valid[l] = lane_head_valid;
     assign next_valid[l] = lane_next_valid;
     assign head_dup[l] = lane_head_dup;
@@ -320,6 +324,7 @@
     .pop                 (queue_pop),
     .lane_rates          (rates_all),
     .tags                (tags),
+    .lane_dups           (dups_all),
     .retire              (retire),
     .retire_source       (retire_source),
     .rate_valid          (rate_valid),
--- a/rtl/rate_frame.sv
+++ b/rtl/rate_frame.sv
@@ -1,5 +1,6 @@
 // Result frames on the rate_ port. A frame is taken from the completion queue and sent as five beats, the four
-// user values and then their saturated sum, which is added in two stages while the first beats go out. Beats
+// user values and then their saturated sum, which is added in two stages while the first beats go out. A copy of
+// a repeated user is sent as the repeated code; its rate was written as 0, so the sum leaves it out. Beats
 // leave through a two-entry skid buffer: the frame logic sees only whether the skid entry is free, so rate_ready
 // reaches just the output register's clock gate and the skid entry's valid bit. The source is retired one cycle
 // after its last beat is loaded.
@@ -13,6 +14,7 @@
   output logic         pop,
   input  logic [383:0] lane_rates,
   input  logic [39:0]  tags,
+  input  logic [15:0]  lane_dups,
   output logic         retire,
   output logic [2:0]   retire_source,
   output logic         rate_valid,
@@ -26,6 +28,7 @@
   localparam logic [2:0] SOURCE_INVALID = 3'd4;
   localparam logic [23:0] INVALID_CODE = 24'hFFFFFF;
   localparam logic [23:0] SUM_LIMIT = 24'hFFFFFE;
+  localparam logic [23:0] REPEATED_CODE = 24'hFFFFFD;
 
   logic        gated_clk;
   logic        active;
@@ -33,6 +36,8 @@
   logic [2:0]  beat;
   logic        load;
   logic [95:0] group_rates;
+  logic [3:0]  group_dups;
+  logic        beat_repeated;
   logic [24:0] pair_sum [2];
   logic [25:0] total;
   logic [23:0] group_sum;
@@ -62,8 +67,14 @@
   assign group_rates = lane_rates[96 * source[1:0] +: 96];
   assign beat_tag = source == SOURCE_INVALID ? tags[39:32] : tags[source[1:0] * 8 +: 8];
 
+  // A copy of a repeated user: a lane's group (source 0 to 3) at a user beat (0 to 3)
+  assign group_dups = lane_dups[4 * source[1:0] +: 4];
+  assign beat_repeated = !source[2] && !beat[2] && group_dups[beat[1:0]];
+
   always_comb begin
-    if (source == SOURCE_INVALID) begin
+    if (beat_repeated) begin
+      beat_value = REPEATED_CODE;
+    end else if (source == SOURCE_INVALID) begin
       beat_value = INVALID_CODE;
     end else if (beat == 3'd4) begin
       beat_value = group_sum;
