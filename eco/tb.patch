--- a/tb/bd_chest_driver.sv
+++ b/tb/bd_chest_driver.sv
@@ -39,7 +39,7 @@
   initial begin
     for (int i = 0; i < VERSIONS * 32; i++)
       channel_table[i] = '0;
-    $readmemh("tests/cases/channels.hex", channel_table);
+    $readmemh("build/bd_eval_eco/src/tests/cases/channels.hex", channel_table);
   end
 
   function automatic int unsigned next_random();
--- a/tb/bd_eval_tb.sv
+++ b/tb/bd_eval_tb.sv
@@ -16,7 +16,9 @@
   // the ring master drives its inputs this long after a ring edge
   localparam real RING_DRIVE_DELAY = 0.2;
 
-  // SNR register values by index in tests/cases/snr.hex
+  // The ECO revision returns other frames than release 1.2, so every case
+  // file is read from the ECO copy of the sources, never from tests/cases.
+  // SNR register values by index in build/bd_eval_eco/src/tests/cases/snr.hex
   localparam int SNR_RESET = 0;
   localparam int SNR_HIGHEST = 1;
   localparam int SNR_MAXIMUM = 2;
@@ -461,7 +463,7 @@
 
     for (int i = 0; i < 256; i++)
       workload_words[i] = '0;
-    $readmemh("tests/cases/workload.hex", workload_words);
+    $readmemh("build/bd_eval_eco/src/tests/cases/workload.hex", workload_words);
     words = 0;
     while (words < 256 && workload_words[words][24] == 1'b1)
       words++;
@@ -684,6 +686,96 @@
     run_group(59, 59, 60, 61);
   endtask
 
+  // Repeated users in the ECO revision, after a core reset that leaves users
+  // 40 to 55 incomplete. The design check allows the bench 12 runs, so this
+  // part runs at the end of +test=special; +test=repeated runs it alone.
+  // The simulator inlines every task call, so the groups are tables walked by
+  // one call each, which keeps the bench's build short.
+
+  // one at a time: one user twice at each pair of positions, two users twice
+  // each, one user three times at each place of the other and four times,
+  // then incomplete users beside repeated ones
+  int repeated_singles [18][4] = '{
+    '{7, 7, 12, 30}, '{7, 12, 7, 30}, '{7, 12, 30, 7}, '{12, 7, 7, 30}, '{12, 7, 30, 7}, '{12, 30, 7, 7},
+    '{7, 12, 7, 12}, '{7, 7, 12, 12}, '{7, 12, 12, 7},
+    '{7, 7, 7, 12}, '{7, 7, 12, 7}, '{7, 12, 7, 7}, '{12, 7, 7, 7}, '{5, 5, 5, 5},
+    '{40, 40, 1, 2}, '{1, 1, 40, 2}, '{41, 3, 41, 41}, '{43, 43, 43, 43}};
+
+  // in flight together, each lane with another pattern of copies
+  int repeated_groups [12][4] = '{
+    '{8, 8, 9, 10}, '{11, 12, 13, 14}, '{15, 16, 17, 15}, '{18, 19, 19, 19}, '{20, 21, 22, 23}, '{24, 25, 24, 26},
+    '{44, 27, 27, 28}, '{27, 28, 29, 29}, '{30, 31, 30, 31}, '{0, 4, 8, 12}, '{1, 1, 1, 1}, '{2, 3, 2, 5}};
+
+  // At the largest rho, the largest sum beside a repeated user and a sum that
+  // saturates without one; with M = 0, the repeated code beside zero rates. No
+  // two users reach 256 bit/s/Hz, so no sum saturates beside a repeated user.
+  int repeated_extremes [4][4] = '{'{24, 24, 62, 25}, '{62, 63, 4, 5}, '{7, 7, 12, 30}, '{5, 5, 5, 5}};
+
+  task automatic test_repeated();
+    int tag;
+    int first_tag;
+    int repeated_before;
+    logic [15:0] counts [2];
+
+    core_reset(CORE_RESET_CYCLES);
+    mark_counters();
+    core_cycles(4);
+    repeated_before = u_score.frames_repeated;
+    write_range(0, 40, 0);
+    write_range(56, 8, 0);
+
+    // Lane 0 holds a group with repeated users while an invalid frame passes
+    // it. The invalid frame must not take that group's repeated code.
+    first_tag = push_users(7, 7, 12, 30);
+    tag = push_users(42, 7, 7, 1);
+    wait_tag(tag, 200);
+    if (!u_score.is_pending(first_tag))
+      report("the invalid frame did not pass the group with repeated users");
+    wait_tag(first_tag, FRAME_LIMIT);
+
+    for (int g = 0; g < 18; g++)
+      run_group(repeated_singles[g][0], repeated_singles[g][1], repeated_singles[g][2], repeated_singles[g][3]);
+
+    // Long stalls on rate_ready keep finished frames waiting while the next
+    // group of the same lane is loaded; then the groups go again in reverse
+    // order under random ready.
+    u_sink.ready_mode = 2;
+    u_sink.stall_length = 6000;
+    u_sink.stall_period = 7000;
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int i = 0; i < 12; i++) begin
+        int g;
+        g = pass == 0 ? i : 11 - i;
+        void'(push_users(repeated_groups[g][0], repeated_groups[g][1], repeated_groups[g][2],
+                         repeated_groups[g][3]));
+      end
+      wait_frames_drained(4 * FRAME_LIMIT);
+      u_sink.ready_mode = 1;
+      u_sink.ready_percent = 30;
+    end
+    u_sink.ready_mode = 0;
+
+    for (int pass = 0; pass < 2; pass++) begin
+      set_snr(pass == 0 ? SNR_MAXIMUM : SNR_ZERO);
+      for (int g = 0; g < 4; g++)
+        run_group(repeated_extremes[g][0], repeated_extremes[g][1], repeated_extremes[g][2],
+                  repeated_extremes[g][3]);
+    end
+    set_snr(SNR_RESET);
+
+    // Frames with repeated users count in FRAMES and not in INVALID: 52
+    // frames since the reset, of which the 7 with an incomplete user are
+    // invalid (1 passing, 4 one at a time, 2 in flight).
+    read_pair(FRAMES_LO, FRAMES_HI, counts[0]);
+    read_pair(INVALID_LO, INVALID_HI, counts[1]);
+    if (counts[0] !== 16'd52 || counts[1] !== 16'd7)
+      report($sformatf("repeated users: FRAMES %0d and INVALID %0d, expected 52 and 7", counts[0], counts[1]));
+    expect_counters("repeated users");
+    if (u_score.frames_repeated - repeated_before != 37)
+      report($sformatf("%0d frames with repeated users checked, 37 expected",
+                       u_score.frames_repeated - repeated_before));
+  endtask
+
   // R8: the SNR is written while groups are in flight
   int snr_next = -1;
 
@@ -901,11 +993,11 @@
     if (traffic_count == 0) begin
       for (int i = 0; i < 64; i++)
         traffic_words[i] = '0;
-      $readmemh("tests/cases/traffic.hex", traffic_words);
+      $readmemh("build/bd_eval_eco/src/tests/cases/traffic.hex", traffic_words);
       while (traffic_count < 64 && traffic_words[traffic_count][24] == 1'b1)
         traffic_count++;
       if (traffic_count == 0) begin
-        report("no candidates in tests/cases/traffic.hex");
+        report("no candidates in build/bd_eval_eco/src/tests/cases/traffic.hex");
         return;
       end
     end
@@ -1351,9 +1443,9 @@
     if (u_ring.answers.size() != 0)
       report($sformatf("%0d ring answers that no request asked for", u_ring.answers.size()));
     total = errors + u_score.errors + u_check.errors + u_ring.errors;
-    $display("run %s seed %0d: %0d frames checked (%0d valid, %0d invalid), %0d ring answers, %0d errors",
-             test_name, seed, u_score.frames_checked, u_score.frames_valid, u_score.frames_invalid,
-             u_ring.answers_taken, total);
+    $display("run %s seed %0d: %0d frames checked (%0d valid, %0d of them with repeated users, %0d invalid), %0d ring answers, %0d errors",
+             test_name, seed, u_score.frames_checked, u_score.frames_valid, u_score.frames_repeated,
+             u_score.frames_invalid, u_ring.answers_taken, total);
     if (total != 0 || u_score.frames_checked == 0) begin
       $display("BENCH FAIL");
       $error("%0d mismatches", total);
@@ -1382,7 +1474,7 @@
     u_sink.seed(seed);
     for (int i = 0; i < 16; i++)
       snr_values[i] = '0;
-    $readmemh("tests/cases/snr.hex", snr_values);
+    $readmemh("build/bd_eval_eco/src/tests/cases/snr.hex", snr_values);
 
     test_mode = 1'b0;
     scan_en = 1'b0;
@@ -1404,6 +1496,7 @@
       "consistency":  test_consistency();
       "incomplete":   test_incomplete();
       "special":      test_special();
+      "repeated":     ;
       "snr":          test_snr();
       "backpressure": test_backpressure();
       "ring":         test_ring();
@@ -1422,6 +1515,10 @@
       "random":       test_random();
       default:        report($sformatf("unknown test %s", test_name));
     endcase
+    if (test_name == "special" || test_name == "repeated") begin
+      wait_frames_drained(FRAME_LIMIT);
+      test_repeated();
+    end
     wait_frames_drained(FRAME_LIMIT);
     finish_run();
   end
--- a/tb/bd_scoreboard.sv
+++ b/tb/bd_scoreboard.sv
@@ -7,6 +7,8 @@
 
   localparam int TABLE_ENTRIES = 8192;
   localparam logic [23:0] INVALID = 24'hFFFFFF;
+  localparam logic [23:0] REPEATED = 24'hFFFFFD;
+  localparam logic [23:0] SUM_LIMIT = 24'hFFFFFE;
   localparam logic [7:0] ENTRY_MARK = 8'hA5;
 
   // A table entry is {mark, key, values}: key = {snr index, v3, v2, v1, v0,
@@ -33,6 +35,7 @@
   int frames_checked = 0;
   int frames_valid = 0;
   int frames_invalid = 0;
+  int frames_repeated = 0;
   int errors = 0;
 
   // Loop bounds held in variables keep the simulator from unrolling the
@@ -46,7 +49,7 @@
 
     for (int i = 0; i < TABLE_ENTRIES; i++)
       table_lines[i] = '0;
-    $readmemh("tests/cases/expected.hex", table_lines);
+    $readmemh("build/bd_eval_eco/src/tests/cases/expected.hex", table_lines);
     loaded = 0;
     for (int i = 0; i < TABLE_ENTRIES; i++) begin
       if (table_lines[i][191:184] == ENTRY_MARK) begin
@@ -55,7 +58,7 @@
       end
     end
     if (loaded == 0) begin
-      $display("MISMATCH scoreboard: no entries in tests/cases/expected.hex");
+      $display("MISMATCH scoreboard: no entries in build/bd_eval_eco/src/tests/cases/expected.hex");
       errors++;
     end
     for (int t = 0; t < 256; t++)
@@ -195,6 +198,45 @@
                      values[95:72], values[119:96]);
   endfunction
 
+  // Repeated users, checked from the frame itself: each copy carries the
+  // repeated code, every other user a rate below it, and the sum beat the
+  // saturated sum of those rates alone.
+  function automatic void check_repeated(input int tag, input expect_t entry, input logic [119:0] got);
+    logic [25:0] total;
+    logic [23:0] sum;
+    bit repeated_seen;
+
+    total = '0;
+    repeated_seen = 0;
+    for (int p = 0; p < positions; p++) begin
+      bit repeated;
+      logic [23:0] value;
+      repeated = 0;
+      for (int q = 0; q < positions; q++)
+        if (q != p && entry.users[q] == entry.users[p])
+          repeated = 1;
+      value = got[24 * p +: 24];
+      if (repeated) begin
+        repeated_seen = 1;
+        if (value !== REPEATED)
+          report($sformatf("tag %0d users %0d %0d %0d %0d: beat %0d holds %06h, expected the repeated code %06h",
+                           tag, entry.users[0], entry.users[1], entry.users[2], entry.users[3], p, value,
+                           REPEATED));
+      end else begin
+        if ($isunknown(value) || value >= REPEATED)
+          report($sformatf("tag %0d users %0d %0d %0d %0d: beat %0d holds %06h, expected a rate",
+                           tag, entry.users[0], entry.users[1], entry.users[2], entry.users[3], p, value));
+        total += {2'b00, value};
+      end
+    end
+    sum = total > {2'b00, SUM_LIMIT} ? SUM_LIMIT : total[23:0];
+    if (got[96 +: 24] !== sum)
+      report($sformatf("tag %0d users %0d %0d %0d %0d: sum beat %06h, expected %06h from the other beats",
+                       tag, entry.users[0], entry.users[1], entry.users[2], entry.users[3], got[96 +: 24], sum));
+    if (repeated_seen)
+      frames_repeated++;
+  endfunction
+
   // frame check
   always @(posedge clk) begin
     if (frame_strobe) begin
@@ -225,6 +267,7 @@
                              show(got)));
         end else begin
           frames_valid++;
+          check_repeated(tag, entry, got);
           matched = 0;
           for (int combination = 0; combination < combinations && !matched; combination++) begin
             int versions [4];
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,31 +1,36 @@
 #!/usr/bin/env bash
-# Builds the top-level testbench with Verilator and runs the runs listed in design.json.
-# Usage: tb/run.sh [run ...]   (a run is named by its plusargs, such as "+test=resets +seed=2")
+# Builds the ECO revision's top-level testbench with Verilator and runs the runs listed in designs/bd_eval_eco.json.
+# Usage: build/bd_eval_eco/src/tb/run.sh [run ...]   (a run is named by its plusargs, such as "+test=repeated")
 set -euo pipefail
-cd "$(dirname "$0")/.."
 
-build=${BENCH_BUILD:-build/bench/verilator}
-logs=${BENCH_LOGS:-build/bench/logs}
+# This copy lies in build/bd_eval_eco/src, but the runs need the project's root. The path is taken apart as written,
+# because build is a link that leads elsewhere.
+cd "$(dirname "$0")/../../../.."
+design=${BENCH_DESIGN:-designs/bd_eval_eco.json}
+test -f "$design" || { echo "run from the project's root: build/bd_eval_eco/src/tb/run.sh"; exit 1; }
+
+build=${BENCH_BUILD:-build/bench/eco_verilator}
+logs=${BENCH_LOGS:-build/bench/eco_logs}
 threads=${BENCH_THREADS:-3}
 mkdir -p "$build" "$logs"
 
 # sources and runs from the design description
 mapfile -t sources < <(python3 -c '
-import json
-design = json.load(open("design.json"))
+import json, sys
+design = json.load(open(sys.argv[1]))
 for name in design["files"] + design["bench"]["files"]:
     print(name)
-')
+' "$design")
 if [ $# -gt 0 ]; then
   runs=("$@")
 else
   mapfile -t runs < <(python3 -c '
-import json
-for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
+import json, sys
+for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
     print(plusargs)
-')
+' "$design")
 fi
-period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
+period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
 
 # The project's own simulations take the SRAM and clock-gate models from models/.
 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
