--- a/rtl/seqx.sv
+++ b/rtl/seqx.sv
@@ -362,7 +362,9 @@
   logic        lit_last_seen;
   logic [12:0] lit_available_bytes;
   logic [6:0]  lit_read_line;
+  logic        lit_bytes_wrapped;
   logic        lit_fetch;
+  logic        lit_drop;
   logic [5:0]  lit_consume;
   logic        credit_available;
   logic        credit_spare;
@@ -429,7 +431,9 @@
     .lit_last_seen        (lit_last_seen),
     .lit_available_bytes  (lit_available_bytes),
     .lit_read_line        (lit_read_line),
+    .lit_bytes_wrapped    (lit_bytes_wrapped),
     .lit_fetch            (lit_fetch),
+    .lit_drop             (lit_drop),
     .lit_consume          (lit_consume),
     .lit_frame_done       (lit_frame_done),
     .credit_available     (credit_available),
@@ -570,8 +574,10 @@
     .line_available  (lit_line_available),
     .last_seen       (lit_last_seen),
     .available_bytes (lit_available_bytes),
+    .bytes_wrapped   (lit_bytes_wrapped),
     .read_line       (lit_read_line),
     .fetch           (lit_fetch),
+    .drop            (lit_drop),
     .consume         (lit_consume),
     .frame_done      (lit_frame_done),
     .p4_fetch        (p4_lit_fetch),
--- a/rtl/seqx_line_scheduler.sv
+++ b/rtl/seqx_line_scheduler.sv
@@ -25,7 +25,9 @@
   input  logic        lit_last_seen,
   input  logic [12:0] lit_available_bytes,
   input  logic [6:0]  lit_read_line,
+  input  logic        lit_bytes_wrapped,
   output logic        lit_fetch,
+  output logic        lit_drop,
   output logic [5:0]  lit_consume,
   output logic        lit_frame_done,
 
@@ -220,6 +222,7 @@
   logic issue;
   logic overrun;
   logic pass_error;
+  logic surplus;
 
   assign segment_empty = act_valid & ~lit_has & ~match_has;
   assign issue_pass    = act_valid & (lit_has | match_has) & ~lit_wait & credit_available & ~bank_full[bank];
@@ -228,7 +231,7 @@
   assign issue_fetch   = (lines_held != 2'd2) & lit_line_available & ~prefill_hold & ~issue_pass & ~issue_end;
   assign issue         = issue_pass | issue_end | issue_fetch;
 
-  assign overrun    = lit_available_bytes != 13'd0;
+  assign overrun    = (lit_available_bytes != 13'd0) | lit_bytes_wrapped;
   assign pass_error = frame_error | act_error | (issue_pass & lit_short) | (issue_end & overrun);
 
   // The aligner holds two ring lines, and a fetch fills it up behind the pointer.
@@ -237,6 +240,14 @@
   assign lit_consume    = issue_pass ? lit_count : 6'd0;
   assign lit_frame_done = issue_end;
 
+  // Surplus literals
+  // Once the last segment is spent, no pass reads the frame's ring lines, so
+  // they are dropped until the last beat can enter. A drop waits for a full
+  // aligner, so it never meets a fetch, and it is formed from registered
+  // terms only, to stay off the pass loop.
+  assign surplus  = segment_empty & act_last & ~lit_last_seen;
+  assign lit_drop = surplus & lit_line_available & (lines_held == 2'd2);
+
   assign credit_take  = issue_pass | issue_end;
   assign reserve      = issue_pass & completes;
   assign reserve_bank = bank;
--- a/rtl/seqx_literal_buffer.sv
+++ b/rtl/seqx_literal_buffer.sv
@@ -21,8 +21,10 @@
   output logic             line_available,
   output logic             last_seen,
   output logic [12:0]      available_bytes,
+  output logic             bytes_wrapped,
   output logic [6:0]       read_line,
   input  logic             fetch,
+  input  logic             drop,
   input  logic [5:0]       consume,
   input  logic             frame_done,
 
@@ -143,6 +145,7 @@
   logic        write_next;
   logic [7:0]  current_unread;
   logic [12:0] current_bytes;
+  logic        current_wrapped;
   logic        current_last;
   logic        ahead;
   logic [7:0]  next_unread;
@@ -160,20 +163,35 @@
   // Staged beats are added first, so the scheduler's late fetch and consume
   // meet only a final select and a six-bit subtraction.
   logic [7:0]  unread_added;
+  logic [7:0]  unread_less;
+  logic [7:0]  unread_kept;
+  logic [7:0]  read_advanced;
+  logic [7:0]  read_kept;
+  logic        bytes_carry;
   logic [12:0] bytes_added;
   logic [6:0]  bytes_low;
   logic [6:0]  bytes_high_less;
 
   assign unread_added    = current_unread + {7'd0, write_current};
-  assign bytes_added     = current_bytes + (write_current ? {7'd0, stage_bytes} : 13'd0);
+  assign {bytes_carry, bytes_added} = {1'b0, current_bytes} + (write_current ? {8'd0, stage_bytes} : 14'd0);
   assign bytes_low       = {1'b0, bytes_added[5:0]} - {1'b0, consume};
   assign bytes_high_less = bytes_added[12:6] - 7'd1;
 
+  // A drop frees a line as a fetch does, without a read. Dropped lines keep
+  // their bytes in the count, which can then pass 8,191, so its carry is kept
+  // until the frame ends. The drop is merged ahead of the fetch select, which
+  // comes late from the pass.
+  assign unread_less   = unread_added - 8'd1;
+  assign unread_kept   = drop ? unread_less : unread_added;
+  assign read_advanced = read_pointer + 8'd1;
+  assign read_kept     = drop ? read_advanced : read_pointer;
+
   always_ff @(posedge clk) begin
     if (!rst_n || flush) begin
       read_pointer   <= '0;
       current_unread <= '0;
       current_bytes  <= '0;
+      current_wrapped <= 1'b0;
       current_last   <= 1'b0;
       ahead          <= 1'b0;
       next_unread    <= '0;
@@ -187,6 +205,7 @@
         read_pointer   <= next_base;
         current_unread <= next_unread + {7'd0, write_next};
         current_bytes  <= next_bytes + (write_next ? {7'd0, stage_bytes} : 13'd0);
+        current_wrapped <= 1'b0;
         current_last   <= next_last | (write_next & stage_last);
         ahead          <= next_last | (write_next & stage_last);
         next_unread    <= '0;
@@ -194,9 +213,10 @@
         next_last      <= 1'b0;
         next_base      <= account_pointer_next;
       end else begin
-        read_pointer   <= read_pointer + {7'd0, fetch};
-        current_unread <= fetch ? unread_added - 8'd1 : unread_added;
+        read_pointer   <= fetch ? read_advanced : read_kept;
+        current_unread <= fetch ? unread_less : unread_kept;
         current_bytes  <= {bytes_low[6] ? bytes_high_less : bytes_added[12:6], bytes_low[5:0]};
+        current_wrapped <= current_wrapped | bytes_carry;
         if (write_current && stage_last) begin
           current_last <= 1'b1;
           ahead        <= 1'b1;
@@ -212,6 +232,7 @@
   assign line_available  = current_unread != 8'd0;
   assign last_seen       = current_last;
   assign available_bytes = current_bytes;
+  assign bytes_wrapped   = current_wrapped;
   assign read_line       = read_pointer[6:0];
 
   // ==========================================================================
@@ -316,6 +337,10 @@
     if (rst_n && !flush) begin
       assert (!(fetch && current_unread == 8'd0))
         else $error("literal fetch beyond the written lines");
+      assert (!(drop && current_unread == 8'd0))
+        else $error("literal drop beyond the written lines");
+      assert (!(drop && (fetch || frame_done)))
+        else $error("literal drop beside a fetch or a frame end");
       assert (!(!frame_done && {7'd0, consume} > current_bytes + (write_current ? {7'd0, stage_bytes} : 13'd0)))
         else $error("literal bytes consumed before they arrived");
       assert (!(frame_done && !current_last))
