--- a/rtl/seqx_rotator.sv
+++ b/rtl/seqx_rotator.sv
@@ -3,7 +3,9 @@
 // ----------------------------------------------------------------------------
 
 module seqx_rotator #(
-  parameter int LANES = 32
+  parameter int                         LANES       = 32,
+  // Stages are built only for the amount bits that can be set.
+  parameter logic [$clog2(LANES)-1:0]   AMOUNT_BITS = '1
 ) (
   input  logic [LANES*8-1:0]       data_in,
   input  logic [$clog2(LANES)-1:0] amount,
@@ -20,7 +22,11 @@
 
   for (genvar s = 0; s < STAGES; s++) begin : g_stage
     localparam int SHIFT = (1 << s) * 8;
-    assign stage[s+1] = amount[s] ? {stage[s][WIDTH-SHIFT-1:0], stage[s][WIDTH-1:WIDTH-SHIFT]} : stage[s];
+    if (AMOUNT_BITS[s]) begin : g_shift
+      assign stage[s+1] = amount[s] ? {stage[s][WIDTH-SHIFT-1:0], stage[s][WIDTH-1:WIDTH-SHIFT]} : stage[s];
+    end else begin : g_pass
+      assign stage[s+1] = stage[s];
+    end
   end
 
   assign data_out = stage[STAGES];
--- a/rtl/seqx_copy_path.sv
+++ b/rtl/seqx_copy_path.sv
@@ -57,6 +57,18 @@
 
   localparam int ROTATORS = 31 / REPLICATION_SPAN + 1;
 
+  // Rotation bits of rotator t. Replica t > 0 starts inside the line only for
+  // offsets up to 31 / t, so its rotation (t + 1) * offset mod 32 takes few
+  // values, and a stage that none of them needs is not built.
+  function automatic logic [4:0] rotation_bits(input int replica);
+    logic [4:0] bits;
+    bits = (replica == 0) ? 5'b11111 : 5'b00000;
+    for (int offset = REPLICATION_SPAN; replica > 0 && offset <= 31 / replica; offset++) begin
+      bits = bits | 5'(offset * (replica + 1));
+    end
+    return bits;
+  endfunction
+
   localparam logic [2:0] KIND_NEAR   = 3'd1;
   localparam logic [2:0] KIND_WINDOW = 3'd5;
   localparam logic [2:0] KIND_DICT   = 3'd6;
@@ -240,7 +252,7 @@
 
   // Copy rotators, one per replica of the offset
   for (genvar t = 0; t < ROTATORS; t++) begin : g_rotator
-    seqx_rotator #(.LANES(32)) u_rotator (
+    seqx_rotator #(.LANES(32), .AMOUNT_BITS(rotation_bits(t))) u_rotator (
       .data_in  (source_vector),
       .amount   (p6_rotation[t]),
       .data_out (rotated[t])
