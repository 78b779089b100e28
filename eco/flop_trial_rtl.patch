--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -2,7 +2,8 @@
 // served, anything else is counted in DROPPED. DROPPED is answered here, every other register lives in ring_regs
 // in the core domain and is reached through a four-phase request and acknowledge handshake. The answer is sent
 // only after the handshake has returned to idle, and the node stays busy for two cycles after the last answer byte
-// so that a request ending in the same cycle as that byte is the first one taken.
+// so that a request ending in the same cycle as that byte is the first one taken. The acknowledge is held one core
+// cycle before it crosses, so that read data has stood a whole core cycle by the time the ring can see it.
 module ring_node (
   input  logic        ring_clk,
   input  logic        ring_rst,
@@ -52,6 +53,7 @@
   logic [7:0] request_data;
   logic       request_write;
   logic       acknowledge;
+  logic       acknowledge_held;
   logic       acknowledge_synced;
   logic [7:0] read_data;
   logic [7:0] answer_first;
@@ -164,9 +166,13 @@
   assign ring_out_valid = out_valid && ring_rst_n;
 
   // Acknowledge crossing
+  always_ff @(posedge core_clk) begin
+    acknowledge_held <= acknowledge;
+  end
+
   sync_ff #(.WIDTH(1)) u_acknowledge_sync (
     .clk (ring_clk),
-    .d   (acknowledge),
+    .d   (acknowledge_held),
     .q   (acknowledge_synced)
   );
 
