--- a/rtl/seqx.sv
+++ b/rtl/seqx.sv
@@ -280,6 +280,7 @@
     .first_waiting       (first_waiting),
     .load_active         (dict_load_active),
     .ports_ready         (seq_ready | lit_ready | dict_ready),
+    .transfer_ready      (seq_ready | dict_ready),
     .frame_running       (frame_running),
     .literal_frames_next (literal_frames_next),
     .frame_block         (frame_block),
--- a/rtl/seqx_control.sv
+++ b/rtl/seqx_control.sv
@@ -20,6 +20,7 @@
   input  logic        first_waiting,
   input  logic        load_active,
   input  logic        ports_ready,
+  input  logic        transfer_ready,
 
   output logic        frame_running,
   output logic [3:0]  literal_frames_next,
@@ -108,10 +109,13 @@
 
   // New frames stop at the request, the ports close once the engine is idle,
   // and the macros are granted one cycle after every ready output is low.
+  // A first sequence or a dictionary line accepted at the edge that ends this
+  // cycle is not yet seen by core_idle, so the stop also waits until the
+  // sequence and dictionary readies are low.
   logic stop;
   logic stop_now;
 
-  assign stop_now = bist_request & core_idle & pipeline_empty;
+  assign stop_now = bist_request & core_idle & pipeline_empty & ~transfer_ready;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
