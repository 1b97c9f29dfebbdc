--- a/tb/seqx_tb.sv
+++ b/tb/seqx_tb.sv
@@ -1715,7 +1715,12 @@
       "backpressure": test_backpressure();
       "resets":       test_resets();
       "registers":    test_registers();
-      "errors":       test_errors();
+      "errors": begin
+        test_errors();
+        // The overrun cases ride here, since the bench holds at most twelve runs.
+        test_lit_overrun();
+      end
+      "lit_overrun":  test_lit_overrun();
       "bist":         test_bist();
       "short":        test_short();
       "latency":      test_latency();
@@ -4162,4 +4167,86 @@
       fail($sformatf("bist_race: %0d of %0d trials failed", race_failed, RACE_KINDS * (RACE_LAST - RACE_FIRST + 1)));
   endtask
 
+  // ==========================================================================
+  // Literal overrun
+  // ==========================================================================
+
+  // Frame A takes 4 bytes of a literal stream of the given beats and leaves
+  // the rest unused. Frame B behind it takes both of its own beats whole.
+  task automatic overrun_case(input int beats, input int last_bytes);
+    int    a;
+    int    b;
+    int    unused;
+    int    total;
+    int    limit;
+    int    a_beats;
+    int    a_data_beats;
+    string what;
+
+    unused = 32 * (beats - 1) + last_bytes - 4;
+    what   = $sformatf("lit_overrun: %0d beats, %0d bytes unused", beats, unused);
+
+    gen_begin();
+    gen_sequence(4, 0, 32'd0);
+    gen_literals(unused);
+    gen_end(1'b0, 1'b1, a);
+    gen_begin();
+    gen_sequence(50, 0, 32'd0);
+    gen_end(1'b0, 1'b1, b);
+    total = frame_lit_count[a] + frame_lit_count[b];
+    if (frame_lit_count[a] != beats || frame_errors[a] != ERR_LIT_OVERRUN || frame_lit_count[b] != 2 || frame_errors[b] != 8'h00)
+      fail($sformatf("%s: the bench built %0d and %0d beats, with errors %02h and %02h", what, frame_lit_count[a],
+                     frame_lit_count[b], frame_errors[a], frame_errors[b]));
+
+    // Both frames are offered at once, every beat in every cycle. Beats are
+    // counted between edges, where each is seen once before its transfer.
+    issue_frames(b + 1);
+    limit        = int'(cycle) + frame_budget(a, b + 1);
+    a_beats      = 0;
+    a_data_beats = 0;
+    while (chk_frame <= b && int'(cycle) < limit) begin
+      @(negedge clk);
+      if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && chk_frame == a) begin
+        a_beats++;
+        a_data_beats += (m_axis_tkeep != 32'h0);
+      end
+    end
+    if (chk_frame <= b) begin
+      fail($sformatf("%s: hang, %0d of %0d literal beats accepted, lit_ready %b, checker at frame %s position %0d",
+                     what, lit_next - frame_lit_first[a], total, lit_ready, (chk_frame == a) ? "A" : "B", chk_pos));
+      return;
+    end
+
+    // The checker has compared the bytes, tlast and tuser of both frames. The
+    // 4 bytes may leave early, ahead of an empty tlast beat.
+    if (a_data_beats != 1 || a_beats > 2)
+      fail($sformatf("%s: frame A took %0d beats, %0d of them with bytes", what, a_beats, a_data_beats));
+    for (int i = frame_lit_first[a]; i < frame_lit_first[a] + total; i++)
+      if (lit_accept_cycle[i] < 0)
+        fail($sformatf("%s: literal beat %0d of %0d was never accepted", what, i - frame_lit_first[a], total));
+    check_counters(ERR_LIT_OVERRUN, 2, 1, what);
+    $display("%s: pass, frame A in %0d beats with tuser on its tlast beat, frame B whole, %0d literal beats accepted", what,
+             a_beats, total);
+    commit(1'b1, 1'b1);
+  endtask
+
+  task automatic test_lit_overrun();
+    power_on();
+    configure(32'd0, 32'd0, 32'd1, 32'd4, 32'd8, 1'b1);
+    ready_mode      = READY_HIGH;
+    seq_gap_pct     = 0;
+    lit_gap_pct     = 0;
+    long_gaps       = 0;
+    seq_wait_mode   = WAIT_NONE;
+    watchdog_cycles = cycle + 200000;
+
+    // Past the ring and the aligner, just within them, just past them, and
+    // counts of unused bytes that wrap the 13-bit byte count once and twice
+    overrun_case(132, 8);
+    overrun_case(130, 8);
+    overrun_case(131, 8);
+    overrun_case(257, 4);
+    overrun_case(513, 4);
+  endtask
+
 endmodule
