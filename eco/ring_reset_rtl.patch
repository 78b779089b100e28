--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -174,6 +174,7 @@
   ring_regs u_regs (
     .core_clk            (core_clk),
     .core_rst            (core_rst),
+    .ring_rst_n          (ring_rst_n),
     .scan_en             (scan_en),
     .request             (request),
     .request_address     (request_address),
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -1,10 +1,13 @@
 // Core-domain registers behind the ring. A request from the ring node arrives through a synchronizer and is served
 // on its rising edge, and the acknowledge is simply the synchronized request one cycle later, so every request is
 // served exactly once. The acknowledge and the read data have no reset: a core reset must not break a handshake in
-// progress, and the ring node samples the read data while the acknowledge is high.
+// progress, and the ring node samples the read data while the acknowledge is high. From a time when both resets are
+// asserted together until ring_rst_n rises, requests are acknowledged but not served, because the node's registers
+// run on their power-up values until its own synchronized reset acts.
 module ring_regs (
   input  logic        core_clk,
   input  logic        core_rst,
+  input  logic        ring_rst_n,
   input  logic        scan_en,
   input  logic        request,
   input  logic [6:0]  request_address,
@@ -35,6 +38,8 @@
   localparam logic [6:0] ADDRESS_INVALID_HI = 7'h09;
 
   logic       request_synced;
+  logic       ring_released;
+  logic       ring_start_hold;
   logic       strobe;
   logic       write_strobe;
   logic       gated_clk;
@@ -56,7 +61,25 @@
     acknowledge <= request_synced;
   end
 
-  assign strobe = request_synced && !acknowledge;
+  // Ring reset crossing
+  // The raw pin is sampled on core_clk, so the hold below is set even while ring_clk has not started.
+  sync_ff #(.WIDTH(1)) u_ring_reset_sync (
+    .clk (core_clk),
+    .d   (ring_rst_n),
+    .q   (ring_released)
+  );
+
+  // Hold after both resets
+  // A core reset alone or a ring reset alone never sets it, so their handshakes complete as before.
+  always_ff @(posedge core_clk) begin
+    if (ring_released) begin
+      ring_start_hold <= 1'b0;
+    end else if (core_rst) begin
+      ring_start_hold <= 1'b1;
+    end
+  end
+
+  assign strobe = request_synced && !acknowledge && !ring_start_hold;
   assign write_strobe = strobe && request_write;
 
   // Read multiplexer
