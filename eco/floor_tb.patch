--- a/tb/bd_chest_driver.sv
+++ b/tb/bd_chest_driver.sv
@@ -39,7 +39,7 @@
   initial begin
     for (int i = 0; i < VERSIONS * 32; i++)
       channel_table[i] = '0;
-    $readmemh("build/bd_eval_eco/src/tests/cases/channels.hex", channel_table);
+    $readmemh("build/bd_eval_1100_eco/src/tests/cases/channels.hex", channel_table);
   end
 
   function automatic int unsigned next_random();
--- a/tb/bd_eval_tb.sv
+++ b/tb/bd_eval_tb.sv
@@ -16,15 +16,18 @@
   // the ring master drives its inputs this long after a ring edge
   localparam real RING_DRIVE_DELAY = 0.2;
 
-  // The ECO revision returns other frames than release 1.2, so every case
-  // file is read from the ECO copy of the sources, never from tests/cases.
-  // SNR register values by index in build/bd_eval_eco/src/tests/cases/snr.hex
+  // The floor revision returns other frames than release 1.2 and the ECO
+  // revision, so every case file is read from the floor copy of the sources,
+  // never from tests/cases.
+  // SNR register values by index in build/bd_eval_1100_eco/src/tests/cases/snr.hex
   localparam int SNR_RESET = 0;
   localparam int SNR_HIGHEST = 1;
   localparam int SNR_MAXIMUM = 2;
   localparam int SNR_LOWEST = 3;
   localparam int SNR_ALTERNATE = 4;
   localparam int SNR_ZERO = 5;
+  localparam int SNR_FLOOR_EDGE = 6;
+  localparam int SNR_FLOOR_EDGE_ABOVE = 7;
 
   // register addresses
   localparam logic [6:0] ID = 7'h00;
@@ -463,7 +466,7 @@
 
     for (int i = 0; i < 256; i++)
       workload_words[i] = '0;
-    $readmemh("build/bd_eval_eco/src/tests/cases/workload.hex", workload_words);
+    $readmemh("build/bd_eval_1100_eco/src/tests/cases/workload.hex", workload_words);
     words = 0;
     while (words < 256 && workload_words[words][24] == 1'b1)
       words++;
@@ -776,6 +779,117 @@
                        u_score.frames_repeated - repeated_before));
   endtask
 
+  // The rate floor, after a core reset. Users 40 to 45 are written with
+  // channels whose values at the reset SNR are 24'h003FFF, 24'h004000,
+  // 24'h004001, 24'h002000, 24'h000009 and 24'h003FFE, user 46 with a strong
+  // channel, and users 47 to 55 are left incomplete. Like the repeated users,
+  // this part runs at the end of +test=special, and +test=floor runs it alone.
+  localparam int FLOOR_FIRST = 40;
+  localparam int FLOOR_LAST = 46;
+  localparam int FLOOR_FIRST_VERSION = 128;
+
+  // one at a time at the reset SNR: the boundary with the user below it at
+  // each position, every user below the floor, floored users beside repeated
+  // ones and repeated themselves, and incomplete users beside floored ones
+  int floor_singles [13][4] = '{
+    '{40, 41, 42, 46}, '{41, 40, 46, 42}, '{42, 46, 40, 41}, '{46, 42, 41, 40},
+    '{40, 43, 44, 45}, '{45, 44, 43, 40},
+    '{40, 46, 46, 41}, '{40, 40, 42, 43}, '{43, 43, 43, 43}, '{44, 7, 7, 12}, '{45, 45, 45, 41},
+    '{40, 41, 47, 42}, '{40, 40, 48, 44}};
+
+  // Two of those groups and the special run's saturating group at three more
+  // SNR values: the lowest, where every user but 46 and 62 is floored, a
+  // tenfold SNR, where only 44 and 63 are, and the largest rho, where both
+  // the boundary group's sum and the saturating group's reach their limit.
+  int floor_others [3][4] = '{'{40, 41, 42, 46}, '{40, 43, 44, 45}, '{62, 63, 4, 5}};
+  int floor_snrs [3] = '{SNR_LOWEST, SNR_ALTERNATE, SNR_MAXIMUM};
+
+  // User 58's zero channel, a real 0, beside floored users and the boundary
+  int floor_zero_groups [2][4] = '{'{58, 40, 41, 44}, '{45, 42, 58, 43}};
+
+  // The strongest users beside user 44 at the largest rho that still floors
+  // it (24'h003FF3), and one register step up, where it returns 24'h004005.
+  // The sum there is the largest that a group with a floored user reaches.
+  // The sum limit itself is out of reach beside a floored user.
+  int floor_edge_groups [2][4] = '{'{62, 0, 24, 44}, '{24, 44, 62, 0}};
+  int floor_edge_snrs [2] = '{SNR_FLOOR_EDGE, SNR_FLOOR_EDGE_ABOVE};
+
+  task automatic test_floor();
+    int tag;
+    int first_tag;
+    int done;
+    int zero_before;
+    int floored_before;
+    int real_before;
+    logic [15:0] counts [2];
+
+    core_reset(CORE_RESET_CYCLES);
+    mark_counters();
+    core_cycles(4);
+    zero_before = u_score.frames_zero;
+    floored_before = u_score.users_floored;
+    real_before = u_score.users_zero;
+    write_range(0, 40, 0);
+    write_range(56, 8, 0);
+    done = u_chest.writes_done + FLOOR_LAST - FLOOR_FIRST + 1;
+    for (int u = FLOOR_FIRST; u <= FLOOR_LAST; u++)
+      u_chest.write_user(u, FLOOR_FIRST_VERSION + u - FLOOR_FIRST);
+    wait_writes(done, 4000);
+    for (int u = FLOOR_FIRST; u <= FLOOR_LAST; u++)
+      user_version[u] = FLOOR_FIRST_VERSION + u - FLOOR_FIRST;
+
+    // An invalid frame passes a group with floored users on lane 0.
+    first_tag = push_users(40, 41, 42, 46);
+    tag = push_users(47, 40, 41, 1);
+    wait_tag(tag, 200);
+    if (!u_score.is_pending(first_tag))
+      report("the invalid frame did not pass the group with floored users");
+    wait_tag(first_tag, FRAME_LIMIT);
+
+    for (int g = 0; g < 13; g++)
+      run_group(floor_singles[g][0], floor_singles[g][1], floor_singles[g][2], floor_singles[g][3]);
+
+    // all in flight together, in reverse order, under random ready
+    u_sink.ready_mode = 1;
+    u_sink.ready_percent = 30;
+    for (int g = 12; g >= 0; g--)
+      void'(push_users(floor_singles[g][0], floor_singles[g][1], floor_singles[g][2], floor_singles[g][3]));
+    wait_frames_drained(4 * FRAME_LIMIT);
+    u_sink.ready_mode = 0;
+
+    for (int pass = 0; pass < 3; pass++) begin
+      set_snr(floor_snrs[pass]);
+      for (int g = 0; g < 3; g++)
+        run_group(floor_others[g][0], floor_others[g][1], floor_others[g][2], floor_others[g][3]);
+    end
+    set_snr(SNR_RESET);
+
+    for (int g = 0; g < 2; g++)
+      run_group(floor_zero_groups[g][0], floor_zero_groups[g][1], floor_zero_groups[g][2], floor_zero_groups[g][3]);
+
+    for (int pass = 0; pass < 2; pass++) begin
+      set_snr(floor_edge_snrs[pass]);
+      for (int g = 0; g < 2; g++)
+        run_group(floor_edge_groups[g][0], floor_edge_groups[g][1], floor_edge_groups[g][2], floor_edge_groups[g][3]);
+    end
+    set_snr(SNR_RESET);
+
+    // A frame with floored users is not invalid: 43 frames since the reset,
+    // of which the 5 with an incomplete user are invalid. 28 of the others
+    // hold a user value of 0, in which the model floors 46 users and finds
+    // 5 real zeros (the generator prints both counts).
+    read_pair(FRAMES_LO, FRAMES_HI, counts[0]);
+    read_pair(INVALID_LO, INVALID_HI, counts[1]);
+    if (counts[0] !== 16'd43 || counts[1] !== 16'd5)
+      report($sformatf("floor: FRAMES %0d and INVALID %0d, expected 43 and 5", counts[0], counts[1]));
+    expect_counters("floor");
+    if (u_score.frames_zero - zero_before != 28)
+      report($sformatf("%0d frames with a user value of 0 checked, 28 expected", u_score.frames_zero - zero_before));
+    if (u_score.users_floored - floored_before != 46 || u_score.users_zero - real_before != 5)
+      report($sformatf("floor: %0d users floored and %0d real zeros, expected 46 and 5",
+                       u_score.users_floored - floored_before, u_score.users_zero - real_before));
+  endtask
+
   // R8: the SNR is written while groups are in flight
   int snr_next = -1;
 
@@ -993,11 +1107,11 @@
     if (traffic_count == 0) begin
       for (int i = 0; i < 64; i++)
         traffic_words[i] = '0;
-      $readmemh("build/bd_eval_eco/src/tests/cases/traffic.hex", traffic_words);
+      $readmemh("build/bd_eval_1100_eco/src/tests/cases/traffic.hex", traffic_words);
       while (traffic_count < 64 && traffic_words[traffic_count][24] == 1'b1)
         traffic_count++;
       if (traffic_count == 0) begin
-        report("no candidates in build/bd_eval_eco/src/tests/cases/traffic.hex");
+        report("no candidates in build/bd_eval_1100_eco/src/tests/cases/traffic.hex");
         return;
       end
     end
@@ -1429,6 +1543,11 @@
     wait_frames_drained(4 * FRAME_LIMIT);
     if (writes_queued == 0)
       report("no rewrites in the random run");
+    // User 9's second channel is floored at the reset SNR and user 13's is all
+    // zero, so both kinds of 0 turn up among the random frames.
+    if (u_score.users_floored == 0 || u_score.users_zero == 0)
+      report($sformatf("random run: %0d users floored and %0d real zeros, expected some of each",
+                       u_score.users_floored, u_score.users_zero));
   endtask
 
   // run end
@@ -1443,9 +1562,10 @@
     if (u_ring.answers.size() != 0)
       report($sformatf("%0d ring answers that no request asked for", u_ring.answers.size()));
     total = errors + u_score.errors + u_check.errors + u_ring.errors;
-    $display("run %s seed %0d: %0d frames checked (%0d valid, %0d of them with repeated users, %0d invalid), %0d ring answers, %0d errors",
+    $display("run %s seed %0d: %0d frames checked (%0d valid, %0d of them with repeated users, %0d with a user value of 0, %0d invalid), %0d users floored, %0d real zeros, %0d ring answers, %0d errors",
              test_name, seed, u_score.frames_checked, u_score.frames_valid, u_score.frames_repeated,
-             u_score.frames_invalid, u_ring.answers_taken, total);
+             u_score.frames_zero, u_score.frames_invalid, u_score.users_floored, u_score.users_zero,
+             u_ring.answers_taken, total);
     if (total != 0 || u_score.frames_checked == 0) begin
       $display("BENCH FAIL");
       $error("%0d mismatches", total);
@@ -1474,7 +1594,7 @@
     u_sink.seed(seed);
     for (int i = 0; i < 16; i++)
       snr_values[i] = '0;
-    $readmemh("build/bd_eval_eco/src/tests/cases/snr.hex", snr_values);
+    $readmemh("build/bd_eval_1100_eco/src/tests/cases/snr.hex", snr_values);
 
     test_mode = 1'b0;
     scan_en = 1'b0;
@@ -1497,6 +1617,7 @@
       "incomplete":   test_incomplete();
       "special":      test_special();
       "repeated":     ;
+      "floor":        ;
       "snr":          test_snr();
       "backpressure": test_backpressure();
       "ring":         test_ring();
@@ -1519,6 +1640,10 @@
       wait_frames_drained(FRAME_LIMIT);
       test_repeated();
     end
+    if (test_name == "special" || test_name == "floor") begin
+      wait_frames_drained(FRAME_LIMIT);
+      test_floor();
+    end
     wait_frames_drained(FRAME_LIMIT);
     finish_run();
   end
--- a/tb/bd_scoreboard.sv
+++ b/tb/bd_scoreboard.sv
@@ -9,6 +9,7 @@
   localparam logic [23:0] INVALID = 24'hFFFFFF;
   localparam logic [23:0] REPEATED = 24'hFFFFFD;
   localparam logic [23:0] SUM_LIMIT = 24'hFFFFFE;
+  localparam logic [23:0] FLOOR = 24'h004000;
   localparam logic [7:0] ENTRY_MARK = 8'hA5;
 
   // A table entry is {mark, key, values}: key = {snr index, v3, v2, v1, v0,
@@ -16,6 +17,12 @@
   logic [191:0] table_lines [TABLE_ENTRIES];
   logic [119:0] table_values [logic [63:0]];
 
+  // Floored users by entry, {mark, key, mask}: bit p of the mask is set where
+  // the model's value at position p lies between 0 and the floor before the
+  // floor is applied. A 0 beat with its bit clear is a real 0.
+  logic [79:0] floored_lines [TABLE_ENTRIES];
+  logic [3:0] table_floored [logic [63:0]];
+
   // What may come back for one tag. Each user position may show version_a or,
   // where its bit in version_choice is set, version_b; the SNR likewise.
   typedef struct {
@@ -36,6 +43,9 @@
   int frames_valid = 0;
   int frames_invalid = 0;
   int frames_repeated = 0;
+  int frames_zero = 0;
+  int users_floored = 0;
+  int users_zero = 0;
   int errors = 0;
 
   // Loop bounds held in variables keep the simulator from unrolling the
@@ -49,7 +59,7 @@
 
     for (int i = 0; i < TABLE_ENTRIES; i++)
       table_lines[i] = '0;
-    $readmemh("build/bd_eval_eco/src/tests/cases/expected.hex", table_lines);
+    $readmemh("build/bd_eval_1100_eco/src/tests/cases/expected.hex", table_lines);
     loaded = 0;
     for (int i = 0; i < TABLE_ENTRIES; i++) begin
       if (table_lines[i][191:184] == ENTRY_MARK) begin
@@ -58,7 +68,26 @@
       end
     end
     if (loaded == 0) begin
-      $display("MISMATCH scoreboard: no entries in build/bd_eval_eco/src/tests/cases/expected.hex");
+      $display("MISMATCH scoreboard: no entries in build/bd_eval_1100_eco/src/tests/cases/expected.hex");
+      errors++;
+    end
+
+    for (int i = 0; i < TABLE_ENTRIES; i++)
+      floored_lines[i] = '0;
+    $readmemh("build/bd_eval_1100_eco/src/tests/cases/floored.hex", floored_lines);
+    loaded = 0;
+    for (int i = 0; i < TABLE_ENTRIES; i++) begin
+      if (floored_lines[i][79:72] == ENTRY_MARK) begin
+        if (!table_values.exists(floored_lines[i][71:8])) begin
+          $display("MISMATCH scoreboard: floored entry %016h has no model entry", floored_lines[i][71:8]);
+          errors++;
+        end
+        table_floored[floored_lines[i][71:8]] = floored_lines[i][3:0];
+        loaded++;
+      end
+    end
+    if (loaded == 0) begin
+      $display("MISMATCH scoreboard: no entries in build/bd_eval_1100_eco/src/tests/cases/floored.hex");
       errors++;
     end
     for (int t = 0; t < 256; t++)
@@ -237,12 +266,54 @@
       frames_repeated++;
   endfunction
 
+  // The floor, checked from the frame itself: no user beat holds a value
+  // between 0 and 24'h004000. The repeated code lies above the floor, so the
+  // copies need no exception.
+  function automatic void check_floor(input int tag, input expect_t entry, input logic [119:0] got);
+    bit zero_seen;
+
+    zero_seen = 0;
+    for (int p = 0; p < positions; p++) begin
+      logic [23:0] value;
+      value = got[24 * p +: 24];
+      if (value === '0)
+        zero_seen = 1;
+      else if (value < FLOOR)
+        report($sformatf("tag %0d users %0d %0d %0d %0d: beat %0d holds %06h, below the floor %06h and not 0",
+                         tag, entry.users[0], entry.users[1], entry.users[2], entry.users[3], p, value, FLOOR));
+    end
+    if (zero_seen)
+      frames_zero++;
+  endfunction
+
+  // Each 0 beat is counted as floored or real from the model's mask, taken
+  // from the matched entry or, where none matched, from the first. A floored
+  // position must hold 0.
+  function automatic void count_floored(input int tag, input expect_t entry, input logic [119:0] got,
+                                        input logic [63:0] key);
+    logic [3:0] mask;
+
+    mask = table_floored.exists(key) ? table_floored[key] : 4'b0000;
+    for (int p = 0; p < positions; p++) begin
+      logic [23:0] value;
+      value = got[24 * p +: 24];
+      if (mask[p] && value !== '0)
+        report($sformatf("tag %0d users %0d %0d %0d %0d: beat %0d holds %06h, expected the floored user's 0",
+                         tag, entry.users[0], entry.users[1], entry.users[2], entry.users[3], p, value));
+      else if (mask[p])
+        users_floored++;
+      else if (value === '0)
+        users_zero++;
+    end
+  endfunction
+
   // frame check
   always @(posedge clk) begin
     if (frame_strobe) begin
       logic [7:0] tag;
       logic [119:0] got;
       bit matched;
+      logic [63:0] matched_key;
       expect_t entry;
 
       tag = frame_words[31:24];
@@ -268,6 +339,7 @@
         end else begin
           frames_valid++;
           check_repeated(tag, entry, got);
+          check_floor(tag, entry, got);
           matched = 0;
           for (int combination = 0; combination < combinations && !matched; combination++) begin
             int versions [4];
@@ -275,9 +347,12 @@
             if (!combination_allowed(entry, combination, versions))
               continue;
             key = make_key(entry.users, versions, combination[4] ? entry.snr_b : entry.snr_a);
-            if (table_values.exists(key) && table_values[key] === got)
+            if (table_values.exists(key) && table_values[key] === got) begin
               matched = 1;
+              matched_key = key;
+            end
           end
+          count_floored(tag, entry, got, matched ? matched_key : make_key(entry.users, entry.version_a, entry.snr_a));
           if (!matched) begin
             logic [63:0] key;
             string alternatives;
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,16 +1,16 @@
 #!/usr/bin/env bash
-# Builds the ECO revision's top-level testbench with Verilator and runs the runs listed in designs/bd_eval_eco.json.
-# Usage: build/bd_eval_eco/src/tb/run.sh [run ...]   (a run is named by its plusargs, such as "+test=repeated")
+# Builds the floor revision's top-level testbench with Verilator and runs the runs listed in designs/bd_eval_1100_eco.json.
+# Usage: build/bd_eval_1100_eco/src/tb/run.sh [run ...]   (a run is named by its plusargs, such as "+test=floor")
 set -euo pipefail
 
-# This copy lies in build/bd_eval_eco/src, but the runs need the project's root. The path is taken apart as written,
+# This copy lies in build/bd_eval_1100_eco/src, but the runs need the project's root. The path is taken apart as written,
 # because build is a link that leads elsewhere.
 cd "$(dirname "$0")/../../../.."
-design=${BENCH_DESIGN:-designs/bd_eval_eco.json}
-test -f "$design" || { echo "run from the project's root: build/bd_eval_eco/src/tb/run.sh"; exit 1; }
+design=${BENCH_DESIGN:-designs/bd_eval_1100_eco.json}
+test -f "$design" || { echo "run from the project's root: build/bd_eval_1100_eco/src/tb/run.sh"; exit 1; }
 
-build=${BENCH_BUILD:-build/bench/eco_verilator}
-logs=${BENCH_LOGS:-build/bench/eco_logs}
+build=${BENCH_BUILD:-build/bench/floor_verilator}
+logs=${BENCH_LOGS:-build/bench/floor_logs}
 threads=${BENCH_THREADS:-3}
 mkdir -p "$build" "$logs"
 
