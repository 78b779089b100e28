--- a/tb/bd_eval_tb.sv
+++ b/tb/bd_eval_tb.sv
@@ -1357,6 +1357,72 @@
     end
   endtask
 
+  // Power-up readback. The high bytes are read ahead of the low reads that
+  // latch them, and the held low SNR byte is seen through a write of SNR_HI
+  // alone, which keeps it.
+  task automatic expect_power_up_registers(input string what);
+    expect_reset_registers(what);
+    u_ring.expect_register(STATUS_HI, 8'h00, what);
+    u_ring.expect_register(FRAMES_HI, 8'h00, what);
+    u_ring.expect_register(INVALID_HI, 8'h00, what);
+    u_ring.expect_register(DROPPED, 8'h00, what);
+    expect_pair(STATUS_LO, STATUS_HI, 16'h0000, {what, ": STATUS"});
+    expect_counters(what);
+    u_ring.write(SNR_HI, snr_values[SNR_RESET][15:8]);
+    u_ring.expect_register(SNR_LO, snr_values[SNR_RESET][7:0], {what, ": held SNR_LO"});
+  endtask
+
+  // Both resets together while the node holds a write of CTRL of its own.
+  // The node has just answered a read of DROPPED and is in HOLD_SECOND, and
+  // its framing has taken the write's first byte, with the second byte in the
+  // last input stage and the trailing idle cycle in the first. The node's
+  // synchronized reset acts only at the third ring edge after the resets
+  // fall, so at the second it takes the write and raises a request, which
+  // reaches the core after the core's own reset has ended. The core must not
+  // serve it. This runs at the start of +test=resets, and +test=power_up runs
+  // it alone.
+  task automatic test_power_up_request();
+    logic [7:0] bytes [4];
+    longint trailing;
+
+    u_ring.idle(4);
+    bytes = '{{1'b0, DROPPED}, 8'h00, 8'h00, 8'h00};
+    u_ring.send_run(bytes, 1, trailing);
+    u_ring.idle(2);
+    bytes = '{{1'b1, CTRL}, 8'h00, 8'h00, 8'h00};
+
+    // The resets fall after the ring edge that samples the trailing idle
+    // cycle, half a core cycle ahead of a core edge, and each lasts its
+    // minimum length.
+    fork
+      u_ring.send_run(bytes, 2, trailing);
+      begin
+        ring_cycles(3);
+        @(posedge core_clk);
+        #(core_period / 2.0);
+        core_rst_n = 1'b0;
+        ring_rst_n = 1'b0;
+      end
+    join
+    for (int u = 0; u < 64; u++)
+      user_version[u] = -1;
+    snr_index = SNR_RESET;
+    u_score.forget_all();
+    u_chest.flush(0);
+    u_cand.flush(0);
+    fork
+      #(core_period * real'(CORE_RESET_CYCLES)) core_rst_n = 1'b1;
+      #(ring_period * real'(RING_RESET_CYCLES)) ring_rst_n = 1'b1;
+    join
+    mark_counters();
+    u_ring.idle(4);
+    void'(u_ring.discard_answers());
+    expect_reset_registers("after both resets on the node's own write of CTRL");
+
+    write_range(0, 4, 0);
+    run_group(0, 1, 2, 3);
+  endtask
+
   // Random traffic with rewrites of users and SNR changes while groups wait
   // and run. Each outstanding group may see the version before or after one
   // write of each of its users, and the SNR before or after one change.
@@ -1490,6 +1556,7 @@
       #(ring_phase + ring_period * real'(RING_RESET_CYCLES) - 0.5) ring_rst_n = 1'b1;
     join
     core_cycles(4);
+    expect_power_up_registers("after power-up");
 
     case (test_name)
       "workload":     test_workload();
@@ -1511,7 +1578,11 @@
         test_test_mode();
       end
       "ring_reset":   test_ring_reset();
-      "resets":       test_resets();
+      "resets": begin
+        test_power_up_request();
+        test_resets();
+      end
+      "power_up":     test_power_up_request();
       "random":       test_random();
       default:        report($sformatf("unknown test %s", test_name));
     endcase
