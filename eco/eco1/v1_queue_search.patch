--- a/rtl/seqx_window.sv
+++ b/rtl/seqx_window.sv
@@ -163,10 +163,11 @@
   // P4 queue search
   // ==========================================================================
 
-  // The queue is searched at P4, among the entries held then and the line that
-  // enters at this edge. A bank that P4 reads drains nothing, so the entry
-  // found is still there at P5, and the newest entry of a line wins over the
-  // bank's older copy.
+  // The queue is searched at P4 among the entries held then. A bank that P4
+  // reads drains nothing, so the entry found is still there at P5, and the
+  // newest entry of a line wins over the bank's older copy. The line that P7
+  // pushes at this edge is not searched, because the P6 line registers still
+  // serve it.
   logic [9:0] search_line [2];
   logic [1:0] hit_q;
   logic [1:0] entry_q;
@@ -178,18 +179,14 @@
     logic [1:0] bank;
     logic       match0;
     logic       match1;
-    logic       match_push;
 
     assign bank       = search_line[j][1:0];
     assign match0     = entry_valid[bank][0] & (entry_line[bank][0] == search_line[j]);
     assign match1     = entry_valid[bank][1] & (entry_line[bank][1] == search_line[j]);
-    assign match_push = push & ~direct[bank] & (push_line == search_line[j]);
 
     always_ff @(posedge clk) begin
-      hit_q[j] <= match0 | match1 | match_push;
-      if (match_push) begin
-        entry_q[j] <= queue_write[bank];
-      end else if (match0 && match1) begin
+      hit_q[j] <= match0 | match1;
+      if (match0 && match1) begin
         entry_q[j] <= ~queue_read[bank];
       end else begin
         entry_q[j] <= match1;
