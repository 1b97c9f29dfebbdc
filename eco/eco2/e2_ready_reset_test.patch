--- a/tb/seqx_tb.sv
+++ b/tb/seqx_tb.sv
@@ -2885,6 +2885,87 @@
     check_idcode(idcode, "after test mode");
 
     core_reset_in_test_mode();
+    readies_at_reset();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Ready outputs at the first edge of a reset
+  // --------------------------------------------------------------------------
+
+  // Each ready output is low from the first rising edge of its clock after
+  // its reset pin falls, and the pin falls here with the output high.
+  task automatic check_core_readies_low(input string what);
+    @(posedge clk);
+    #(clk_period * 0.25);
+    if (seq_ready !== 1'b0 || lit_ready !== 1'b0 || dict_ready !== 1'b0 || m_axis_tvalid !== 1'b0)
+      fail($sformatf("%s: outputs not low after the first clk edge (seq %b lit %b dict %b tvalid %b)", what, seq_ready,
+                     lit_ready, dict_ready, m_axis_tvalid));
+  endtask
+
+  task automatic readies_at_reset();
+    int f;
+    int g;
+    int waited;
+
+    // rst_n with the three input ports open
+    waited = 0;
+    do begin
+      @(posedge clk);
+      #(clk_period * 0.3);
+      waited++;
+      if (waited > 2000)
+        fail($sformatf("bench: the input ports did not open (seq %b lit %b dict %b)", seq_ready, lit_ready, dict_ready));
+    end while (seq_ready !== 1'b1 || lit_ready !== 1'b1 || dict_ready !== 1'b1);
+    rst_n = 1'b0;
+    dict_loaded = 0;
+    check_core_readies_low("rst_n with seq_ready, lit_ready and dict_ready high");
+    wait_cycles(3);
+    #(clk_period * 0.3);
+    rst_n = 1'b1;
+
+    // rst_n with a beat stalled on the output
+    gen_random_frame(1500, 0, 1'b0, 60, 1'b1, f);
+    gen_random_frame(1500, 0, 1'b0, 60, 1'b1, g);
+    ready_mode  = READY_FIXED;
+    ready_fixed = 1'b0;
+    issue_frames(f + 1);
+    waited = 0;
+    do begin
+      @(posedge clk);
+      #(clk_period * 0.3);
+      waited++;
+      if (waited > 2000)
+        fail("bench: no beat reached the stalled output");
+    end while (m_axis_tvalid !== 1'b1);
+    rst_n = 1'b0;
+    dict_loaded = 0;
+    check_core_readies_low("rst_n with m_axis_tvalid high");
+    restart_at_frame(g);
+    ready_mode = READY_HIGH;
+    wait_cycles(3);
+    #(clk_period * 0.3);
+    rst_n = 1'b1;
+    run_frames(g + 1, frame_budget(g, g + 1));
+
+    // apb_presetn with apb_pready high
+    @(posedge apb_pclk);
+    #2.0;
+    if (apb_pready !== 1'b1)
+      fail("bench: apb_pready low before apb_presetn");
+    apb_presetn = 1'b0;
+    repeat (3) begin
+      @(posedge apb_pclk);
+      #1.0;
+      if (apb_pready !== 1'b0)
+        fail("apb_presetn: apb_pready not low after the first apb_pclk edge");
+    end
+    #1.0;
+    apb_presetn = 1'b1;
+    first_access_after_apb_reset();
+    commit_wait();
+    cfg_enable = 0;
+    cfg_length = 0;
+    cfg_rep = '{32'd1, 32'd4, 32'd8};
   endtask
 
   // The synchronizer holds the TAP in reset for two edges, and the first edge
