--- a/rtl/seqx_intake.sv
+++ b/rtl/seqx_intake.sv
@@ -302,7 +302,7 @@
   // verilator lint_off UNUSEDSIGNAL
   // Only the high bits of the match start and the signs of the margins are used.
   logic [21:0] match_start;
-  logic [22:0] reach_margin;
+  logic [17:0] reach_margin;
   logic [22:0] start_margin;
   logic [22:0] end_margin;
   // verilator lint_on UNUSEDSIGNAL
@@ -328,14 +328,15 @@
 
   // Reach rule
   // Each comparison is the sign of one multi-operand sum, so that it takes a
-  // single carry chain. Below the far flag every sum fits in 22 bits.
+  // single carry chain. Below the far flag every sum fits in 22 bits, and the
+  // reach margin in 18, since the match starts below 65,536 there.
   assign p1_has_match  = |p1_match_length;
   assign offset_zero   = p1_offset == 32'd0;
   assign offset_big    = |p1_offset[31:16];
-  assign reach_margin  = {6'd0, position} + {3'd0, p1_lit_length} + {8'd0, p1_dict_length} - {7'd0, p1_offset[15:0]};
+  assign reach_margin  = {1'b0, position} + p1_lit_length[17:0] + {3'd0, p1_dict_length} - {2'd0, p1_offset[15:0]};
   assign start_margin  = 23'd32768 - {6'd0, position} - {3'd0, p1_lit_length};
   assign end_margin    = {7'd0, p1_offset[15:0]} - {6'd0, position} - {3'd0, p1_lit_length} - {3'd0, p1_match_length};
-  assign reach_ok      = match_far | ~reach_margin[22];
+  assign reach_ok      = match_far | ~reach_margin[17];
   assign within_window = p1_offset[15:0] <= 16'd32768;
   assign dict_only     = ~match_far & ~start_margin[22] & ~end_margin[22];
   assign match_ok      = ~p1_offset_bad & ~offset_zero & ~offset_big & reach_ok & (within_window | dict_only);
