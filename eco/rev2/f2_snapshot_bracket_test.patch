--- a/tb/seqx_tb.sv
+++ b/tb/seqx_tb.sv
@@ -1714,7 +1714,12 @@
       "dictionary":   test_dictionary();
       "backpressure": test_backpressure();
       "resets":       test_resets();
-      "registers":    test_registers();
+      // The bracket test rides on the registers run, since the bench holds at most twelve runs
+      "registers": begin
+        test_registers();
+        test_snapshot_bracket();
+      end
+      "snapshot_bracket": test_snapshot_bracket();
       "errors": begin
         test_errors();
         // The overrun cases ride here, since the bench holds at most twelve runs.
@@ -4249,4 +4254,129 @@
     overrun_case(513, 4);
   endtask
 
+  // ==========================================================================
+  // Snapshot bracket
+  // ==========================================================================
+
+  // Read data is registered in the setup phase, so the two SNAPSHOT_COUNT
+  // reads of a bracket of four back-to-back reads are sampled 6 apb_pclk
+  // cycles apart, and those of a bracket of six reads 10 cycles apart. With
+  // snapshots 16 cycles apart the counts are equal in 10 and 6 of every 16
+  // phases. Each try starts after a random idle gap of up to two periods.
+  localparam int BRACKET_TRIES   = 200;
+  localparam int BRACKET_GAP_MAX = 32;
+  localparam int BRACKET_SHORT   = 4;
+  localparam int BRACKET_LONG    = 6;
+
+  // A quarter is well below 6 of 16 and far above the none of a 6-cycle spacing
+  localparam int BRACKET_FLOOR = BRACKET_TRIES / 4;
+
+  localparam int SNAPSHOT_SPACING_MAX = 16;
+  localparam int SPACING_CYCLES       = 10000;
+
+  longint      apb_edges = 0;
+  logic [11:0] bracket_address [8];
+  logic [31:0] bracket_data    [8];
+  longint      bracket_end;
+
+  always @(posedge apb_pclk)
+    apb_edges++;
+
+  // Read i of count is registered at apb_pclk edge bracket_end - 2 * (count - i) + 1
+  task automatic bracket_read(input int count);
+    logic error;
+    apb.read_burst(count, bracket_address, bracket_data, error);
+    bracket_end = apb_edges;
+    if (error)
+      fail("snapshot_bracket: a back-to-back read waited, had pslverr or returned unknown data");
+  endtask
+
+  function automatic logic [31:0] idle_value(input logic [11:0] address);
+    return (address == REG_STATUS) ? 32'(1 << STATUS_CONFIGURED) : 32'h0;
+  endfunction
+
+  task automatic bracket_try(input int count, output bit coherent);
+    repeat (random_below(RNG_GEN, BRACKET_GAP_MAX)) @(posedge apb_pclk);
+
+    bracket_address[0] = REG_SNAPSHOT_COUNT;
+    if (count == BRACKET_LONG) begin
+      bracket_address[1] = REG_STATUS;
+      bracket_address[2] = REG_ERRORS;
+    end
+    bracket_address[count - 3] = REG_FRAMES;
+    bracket_address[count - 2] = REG_ERROR_FRAMES;
+    bracket_address[count - 1] = REG_SNAPSHOT_COUNT;
+    bracket_read(count);
+
+    for (int i = 1; i < count - 1; i++)
+      if (bracket_data[i] !== idle_value(bracket_address[i]))
+        fail($sformatf("snapshot_bracket: register %03h reads %08h on an idle engine, expected %08h", bracket_address[i],
+                       bracket_data[i], idle_value(bracket_address[i])));
+    coherent = bracket_data[0] == bracket_data[count - 1];
+  endtask
+
+  task automatic test_snapshot_bracket();
+    int          short_equal;
+    int          long_equal;
+    bit          coherent;
+    longint      sample_edge;
+    longint      first_edge;
+    longint      held_edge;
+    longint      held_max;
+    logic [31:0] first_count;
+    logic [31:0] held_count;
+
+    watchdog_cycles = cycle + apb_cycles(2 * BRACKET_TRIES * (BRACKET_GAP_MAX + 16) + SPACING_CYCLES + 4000);
+    power_on();
+    configure(32'd0, 32'd0, 32'd1, 32'd4, 32'd8, 1'b1);
+    check_status_bit(STATUS_CONFIGURED, 1'b1, "snapshot_bracket: before the brackets");
+
+    // Brackets at random phases
+    short_equal = 0;
+    long_equal  = 0;
+    for (int t = 0; t < BRACKET_TRIES; t++) begin
+      bracket_try(BRACKET_SHORT, coherent);
+      short_equal += coherent;
+      bracket_try(BRACKET_LONG, coherent);
+      long_equal += coherent;
+    end
+
+    // Snapshot spacing
+    // Equal counts at two edges mean that no snapshot came between them, so
+    // the snapshots either side are further apart than those edges.
+    for (int i = 0; i < 8; i++)
+      bracket_address[i] = REG_SNAPSHOT_COUNT;
+    first_edge = -1;
+    held_max   = 0;
+    do begin
+      bracket_read(8);
+      for (int i = 0; i < 8; i++) begin
+        sample_edge = bracket_end - 2 * (8 - i) + 1;
+        if (first_edge < 0) begin
+          first_edge  = sample_edge;
+          first_count = bracket_data[i];
+          held_edge   = sample_edge;
+          held_count  = bracket_data[i];
+        end else if (bracket_data[i] != held_count) begin
+          if (bracket_data[i] < held_count)
+            fail($sformatf("snapshot_bracket: SNAPSHOT_COUNT falls from %0d to %0d", held_count, bracket_data[i]));
+          held_edge  = sample_edge;
+          held_count = bracket_data[i];
+        end
+        if (sample_edge - held_edge > held_max)
+          held_max = sample_edge - held_edge;
+      end
+    end while (sample_edge - first_edge < SPACING_CYCLES);
+
+    $display("snapshot_bracket: SNAPSHOT_COUNT equal in %0d of %0d brackets of %0d reads and %0d of %0d of %0d reads; %0d snapshots in %0d apb_pclk cycles, one count held over at most %0d",
+             short_equal, BRACKET_TRIES, BRACKET_SHORT, long_equal, BRACKET_TRIES, BRACKET_LONG, held_count - first_count,
+             sample_edge - first_edge, held_max);
+    if (held_max >= SNAPSHOT_SPACING_MAX)
+      fail($sformatf("snapshot_bracket: SNAPSHOT_COUNT held over %0d apb_pclk cycles, so snapshots came more than %0d apart",
+                     held_max, SNAPSHOT_SPACING_MAX));
+    if (short_equal < BRACKET_FLOOR || long_equal < BRACKET_FLOOR)
+      fail($sformatf("snapshot_bracket: SNAPSHOT_COUNT equal in %0d of %0d brackets of %0d reads and %0d of %0d of %0d reads, below %0d",
+                     short_equal, BRACKET_TRIES, BRACKET_SHORT, long_equal, BRACKET_TRIES, BRACKET_LONG, BRACKET_FLOOR));
+  endtask
+
 endmodule
--- a/tb/seqx_tb_apb.sv
+++ b/tb/seqx_tb_apb.sv
@@ -18,6 +18,7 @@
 
   localparam int  WAIT_LIMIT = 16;
   localparam real HOLD_NS    = 1.0;
+  localparam int  BURST_MAX  = 8;
 
   bit protocol_error = 0;
 
@@ -67,4 +68,33 @@
     pwrite  = 1'b0;
   endtask
 
+  // Reads back to back, each a setup and an access phase with no idle cycle
+  // between them. The slave must complete every access without wait states,
+  // and error is set when one waits, has pslverr or returns unknown data.
+  task automatic read_burst(input int count, input logic [11:0] address [BURST_MAX],
+                            output logic [31:0] rdata [BURST_MAX], output logic error);
+    error = 1'b0;
+    @(posedge pclk);
+    #(HOLD_NS);
+    for (int i = 0; i < count; i++) begin
+      psel    = 1'b1;
+      penable = 1'b0;
+      pwrite  = 1'b0;
+      paddr   = address[i];
+      pwdata  = '0;
+
+      @(posedge pclk);
+      #(HOLD_NS);
+      penable = 1'b1;
+
+      @(posedge pclk);
+      rdata[i] = prdata;
+      if (pready !== 1'b1 || pslverr !== 1'b0 || $isunknown(prdata))
+        error = 1'b1;
+      #(HOLD_NS);
+    end
+    psel    = 1'b0;
+    penable = 1'b0;
+  endtask
+
 endmodule
