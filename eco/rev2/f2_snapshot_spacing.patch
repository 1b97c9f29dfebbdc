--- a/rtl/seqx_registers.sv
+++ b/rtl/seqx_registers.sv
@@ -324,12 +324,38 @@
   // Status snapshot, APB side
   // ==========================================================================
 
+  // Requests are spaced SNAPSHOT_PERIOD cycles apart, and each waits until the
+  // previous handshake has ended. At the design's clock rates the handshake
+  // ends five cycles after its request, so snapshots come exactly one period
+  // apart. A reader then has time for six back-to-back reads, bracketed by
+  // SNAPSHOT_COUNT, between two snapshots.
+  localparam int SNAPSHOT_PERIOD = 16;
+
+  logic [3:0] snapshot_timer;
+  logic       snapshot_due;
+  logic       snapshot_start;
+
   seqx_sync u_snap_to_apb (
     .clk (apb_pclk),
     .d   (snap_ack),
     .q   (snap_ack_sync)
   );
 
+  assign snapshot_due   = snapshot_timer == 4'(SNAPSHOT_PERIOD - 1);
+  assign snapshot_start = snapshot_due && !snap_req && !snap_ack_sync;
+
+  // The timer resets to the end of its count, so that the first request
+  // follows apb_presetn as soon as the acknowledge is low.
+  always_ff @(posedge apb_pclk) begin
+    if (!apb_rst_n) begin
+      snapshot_timer <= 4'(SNAPSHOT_PERIOD - 1);
+    end else if (snapshot_start) begin
+      snapshot_timer <= '0;
+    end else if (!snapshot_due) begin
+      snapshot_timer <= snapshot_timer + 4'd1;
+    end
+  end
+
   always_ff @(posedge apb_pclk) begin
     if (!apb_rst_n) begin
       snap_req       <= 1'b0;
@@ -339,7 +365,7 @@
       error_frames   <= '0;
       snapshot_count <= '0;
     end else begin
-      if (!snap_req && !snap_ack_sync)
+      if (snapshot_start)
         snap_req <= 1'b1;
       else if (snap_req && snap_ack_sync)
         snap_req <= 1'b0;
