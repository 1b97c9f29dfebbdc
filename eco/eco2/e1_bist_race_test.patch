--- a/tb/seqx_tb.sv
+++ b/tb/seqx_tb.sv
@@ -387,7 +387,24 @@
   bit    failed = 0;
   string failure = "";
 
+  // Inside a trial of a sweep, failures are kept for the trial's own report
+  // until its deadline, after which they end the run as usual.
+  bit     trial_open     = 0;
+  longint trial_deadline = 0;
+  string  trial_failure  = "";
+  string  trial_last     = "";
+  int     trial_failures = 0;
+
   function automatic void fail(input string message);
+    if (trial_open && cycle <= trial_deadline) begin
+      if (trial_failures == 0)
+        trial_failure = message;
+      trial_last = message;
+      trial_failures++;
+      if (verbose)
+        $display("trial: %s [cycle %0d]", message, cycle);
+      return;
+    end
     if (!failed)
       failure = $sformatf("%s [test %s, cycle %0d, time %0.3f ns]", message, test_name, cycle, $realtime);
     failed = 1;
@@ -1702,7 +1719,13 @@
       "bist":         test_bist();
       "short":        test_short();
       "latency":      test_latency();
-      "interlock":    test_interlock();
+      // The race sweep rides on the interlock run, since the bench holds at
+      // most twelve runs.
+      "interlock": begin
+        test_interlock();
+        test_bist_race();
+      end
+      "bist_race":    test_bist_race();
       "smoke":        test_vector_case("smoke");
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
@@ -3676,4 +3699,386 @@
                      errors, frames, error_frames));
   endtask
 
+  // ==========================================================================
+  // BIST request against a first transfer
+  // ==========================================================================
+
+  // The request leaves the TAP flop at the tck edge that ends Update-IR. Let
+  // E be the first clk edge after that tck edge. The synchronizer's first
+  // flop takes the request at E, or at E + 1 when the tck edge falls in its
+  // setup window or the flop resolves late, and its second flop one edge
+  // later, so the core first acts on the request in the cycle that ends at
+  // edge E + 2 or E + 3. Each trial makes its transfer due in one cycle of
+  // E - 2 to E + 6, two cycles either side of those. The window is shorter
+  // than a tck period (20 clk cycles at 1 GHz), so it holds no other tck edge
+  // and each trial meets exactly one request edge.
+  localparam int  RACE_FIRST    = -2;
+  localparam int  RACE_LAST     = 6;
+  localparam real TCK_PERIOD_NS = 20.0;
+
+  // The engine is quiet once every ready and m_axis_tvalid are low, every
+  // frame accepted has had its tlast beat and no load is in progress. Let Q
+  // be the edge that ends the first quiet cycle. The stop is decided in that
+  // cycle, the readies have then been low for a cycle, and the grant flop is
+  // set at edge Q + 1. A dictionary line accepted at the edge before the
+  // quiet cycle is written into its bank in that cycle and holds the stop
+  // back by one, so the macros are granted by edge Q + 2. The grant crosses
+  // to tck in two tck edges, so the capture of every status poll that starts
+  // after edge Q + 2 must read it. The polls come every six tck periods,
+  // which is the resolution of the check.
+  localparam int RACE_GRANT_CYCLES = 2;
+
+  // The grant is seen about 560 cycles after the request. A trial that is
+  // neither granted nor done this long after a step has hung.
+  localparam int RACE_LIMIT = 2000;
+
+  // A transfer is due in the first cycle in which it can be accepted. On an
+  // idle engine seq_ready and dict_ready are both high in the race cycle.
+  // Behind a frame only one is: a first sequence due in the cycle after the
+  // frame's tlast beat meets dict_ready still low, and a dictionary line that
+  // waited for the frame, due two cycles after its tlast beat, meets
+  // seq_ready held low by the waiting line.
+  localparam int RACE_SEQUENCE          = 0;
+  localparam int RACE_DICTIONARY        = 1;
+  localparam int RACE_SEQUENCE_BEHIND   = 2;
+  localparam int RACE_DICTIONARY_BEHIND = 3;
+  localparam int RACE_KINDS             = 4;
+
+  string  race_names [RACE_KINDS] = '{"first sequence", "dictionary line", "first sequence after a frame",
+                                      "dictionary line behind a frame"};
+  bit     race_watch   = 0;
+  bit     race_granted = 0;
+  longint race_quiet   = -1;
+  int     race_frame   = -1;
+  int     race_lead_cycles = 0;
+  string  race_kind    = "";
+  int     race_failed  = 0;
+  int     race_before  [RACE_KINDS] = '{0, 0, 0, 0};
+  int     race_after   [RACE_KINDS] = '{0, 0, 0, 0};
+
+  function automatic void race_fault(input string kind, input string message);
+    if (trial_failures == 0)
+      race_kind = kind;
+    fail(message);
+  endfunction
+
+  function automatic string race_cycle(input longint value, input longint first_edge);
+    if (value < 0)
+      return "none";
+    return $sformatf("E%s%0d", (value < first_edge) ? "-" : "+", (value < first_edge) ? first_edge - value : value - first_edge);
+  endfunction
+
+  // What the engine still owes, for a time-out
+  function automatic string race_state(input bit dictionary);
+    int f;
+    f = race_frame;
+    if (dictionary)
+      return $sformatf("%0d of 3 dictionary lines accepted (dict_valid %b, dict_ready %b)", dict_next - (dict_stop - 3),
+                       dict_valid, dict_ready);
+    return $sformatf("frame %0d at position %0d of %0d with %0d of %0d literal beats accepted (lit_valid %b, lit_ready %b)", f,
+                     (chk_frame == f) ? chk_pos : 0, frame_len[f], lit_next - frame_lit_first[f], frame_lit_count[f],
+                     lit_valid, lit_ready);
+  endfunction
+
+  // A single-beat frame that runs ahead of the trial's transfer
+  task automatic race_lead_frame(output int p);
+    gen_begin();
+    gen_sequence(20, 0, 32'd0);
+    gen_end(1'b0, 1'b1, p);
+  endtask
+
+  // Sampled between edges. Once the engine is quiet under the request, or
+  // once the grant is seen, no port may open until the request drops.
+  task automatic watch_race();
+    bit open;
+    bit running;
+    bit loading;
+    bit flagged;
+    flagged = 0;
+    while (race_watch) begin
+      @(negedge clk);
+      open    = seq_ready === 1'b1 || lit_ready === 1'b1 || dict_ready === 1'b1 || m_axis_tvalid === 1'b1;
+      running = last_accepted >= 0 && chk_frame <= seq_frame[last_accepted];
+      loading = dict_first_accept >= 0 && dict_next < dict_stop;
+      if (open && (race_quiet >= 0 || race_granted) && !flagged) begin
+        race_fault("port open", $sformatf("%s in cycle %0d: seq_ready %b lit_ready %b dict_ready %b m_axis_tvalid %b",
+                                          race_granted ? "a port opened with the macros granted" : "a port opened after the engine was quiet",
+                                          cycle + 1, seq_ready, lit_ready, dict_ready, m_axis_tvalid));
+        flagged = 1;
+      end
+      if (!open && !running && !loading && race_quiet < 0)
+        race_quiet = cycle + 1;
+    end
+  endtask
+
+  // After a failed trial, a reset drops whatever the trial left
+  task automatic race_restart();
+    @(posedge clk);
+    #(clk_period * 0.3);
+    rst_n       = 1'b0;
+    dict_loaded = 0;
+    dict_stop   = dict_next;
+    seq_next    = seq_count;
+    seq_stop    = seq_count;
+    lit_next    = lit_count;
+    lit_stop    = lit_count;
+    chk_frame   = frame_count;
+    chk_pos     = 0;
+    lat_seq     = seq_count;
+    last_accepted = -1;
+    wait_cycles(4);
+    #(clk_period * 0.3);
+    rst_n = 1'b1;
+  endtask
+
+  // One trial, with the transfer of its kind due in cycle E + offset
+  task automatic race_trial(input int kind, input int offset);
+    logic [63:0] scanned;
+    logic [3:0]  captured;
+    logic [12:0] status;
+    logic [31:0] data;
+    real         update_ns;
+    real         edge_ns;
+    real         period_ns;
+    longint      first_edge;
+    longint      offered;
+    longint      accepted;
+    longint      granted;
+    longint      started;
+    longint      lead_start;
+    longint      lead_end;
+    longint      limit;
+    bit          dictionary;
+    bit          behind;
+    bit          late;
+    int          d;
+    int          f;
+    int          g;
+    int          p;
+
+    dictionary = (kind == RACE_DICTIONARY || kind == RACE_DICTIONARY_BEHIND);
+    behind     = (kind == RACE_SEQUENCE_BEHIND || kind == RACE_DICTIONARY_BEHIND);
+
+    // Idle engine with every port open
+    limit = cycle + RACE_LIMIT;
+    while (seq_ready !== 1'b1 || lit_ready !== 1'b1 || dict_ready !== 1'b1) begin
+      @(posedge clk);
+      if (cycle > limit)
+        fail("bist_race: the engine did not return to idle with its ports open");
+    end
+
+    if (behind)
+      race_lead_frame(p);
+    if (dictionary) begin
+      gen_dictionary(3, d);
+      race_frame = -1;
+    end else begin
+      gen_begin();
+      gen_sequence(70, 40, 32'd20);
+      gen_sequence(50, 30, 32'd1);
+      gen_sequence(10, 12000, 32'd43);
+      gen_end(1'b0, 1'b1, f);
+      race_frame = f;
+    end
+
+    seq_first_accept  = -1;
+    dict_first_accept = -1;
+    race_granted   = 0;
+    race_quiet     = -1;
+    race_kind      = "";
+    trial_failure  = "";
+    trial_failures = 0;
+    trial_deadline = cycle + 10 * RACE_LIMIT;
+    trial_open     = 1;
+    race_watch     = 1;
+    fork
+      watch_race();
+    join_none
+
+    // MBIST from Run-Test/Idle at a tck edge: its update edge is the tenth
+    // tck edge after this one. The transfer is placed against that edge.
+    @(posedge tck);
+    update_ns = $realtime + 10 * TCK_PERIOD_NS;
+    fork
+      begin
+        tap_shift_ir(IR_MBIST, captured);
+        if ($realtime > update_ns + 0.001 || $realtime < update_ns - 0.001)
+          race_fault("bench", $sformatf("the instruction was updated at %0.3f ns, not %0.3f ns", $realtime, update_ns));
+        @(posedge clk);
+        #(clk_period * 0.25);
+        if (cycle != first_edge)
+          race_fault("bench", $sformatf("the first clk edge after the update is cycle %0d, not %0d", cycle, first_edge));
+      end
+      begin
+        // The clock's period as generated, rounded to the time precision
+        #(update_ns - $realtime - 2 * TCK_PERIOD_NS);
+        @(posedge clk);
+        edge_ns = $realtime;
+        @(posedge clk);
+        period_ns = $realtime - edge_ns;
+        edge_ns   = $realtime;
+        #(period_ns * 0.25);
+        first_edge = cycle + longint'($floor((update_ns - edge_ns) / period_ns)) + 1;
+        offered    = first_edge + offset;
+
+        // The lead frame's tlast beat goes at edge lead_end
+        if (behind) begin
+          lead_end   = offered - (dictionary ? 2 : 1);
+          lead_start = lead_end - race_lead_cycles;
+          if (lead_start <= cycle + 1)
+            race_fault("bench", $sformatf("the lead frame would start in cycle %0d, before now", lead_start));
+          seq_release[frame_seq_first[p]] = lead_start - 1;
+          lit_release[frame_lit_first[p]] = lead_start - 1;
+          issue_frames(p + 1);
+        end
+
+        // The frame's literals come from the same cycle, back to back, so that
+        // beats are still offered when the frame starts
+        if (!dictionary) begin
+          for (int s = frame_seq_first[f]; s < frame_seq_first[f] + frame_seq_count[f]; s++)
+            seq_release[s] = offered - 1;
+          for (int b = frame_lit_first[f]; b < frame_lit_first[f] + frame_lit_count[f]; b++)
+            lit_release[b] = offered - 1;
+          issue_frames(f + 1);
+        end else begin
+          while (cycle < (behind ? lead_start + 2 : offered) - 2) begin
+            @(posedge clk);
+            #(clk_period * 0.25);
+          end
+          dict_next = d;
+          dict_stop = d + 3;
+        end
+      end
+    join
+
+    // Grant bit alone, polled until seen
+    tap_shift_ir(IR_MBIST_STATUS, captured);
+    granted = -1;
+    late    = 0;
+    while (granted < 0) begin
+      started = cycle;
+      tap_shift_dr(1, 64'h0, scanned);
+      if (scanned[0] === 1'b1) begin
+        granted = cycle;
+      end else if (cycle > first_edge + RACE_LIMIT) begin
+        race_fault("hang", $sformatf("no grant %0d cycles after the request, %s", cycle - first_edge,
+                                     race_quiet >= 0 ? $sformatf("the engine quiet since cycle %s", race_cycle(race_quiet, first_edge))
+                                                     : race_state(dictionary)));
+        break;
+      end else if (race_quiet >= 0 && started >= race_quiet + RACE_GRANT_CYCLES && !late) begin
+        race_fault("late grant", $sformatf("no grant in a poll from cycle %s, the engine quiet since cycle %s",
+                                           race_cycle(started, first_edge), race_cycle(race_quiet, first_edge)));
+        late = 1;
+      end
+    end
+
+    if (granted >= 0) begin
+      race_granted = 1;
+      if (race_quiet < 0)
+        race_fault("wrong data", $sformatf("macros granted with %s", race_state(dictionary)));
+
+      // A load accepted before the grant has completed, and BIST then runs
+      // over the dictionary banks
+      if (dictionary) begin
+        if (dict_first_accept >= 0) begin
+          wait_snapshot();
+          read_register(REG_STATUS, data);
+          if (data[STATUS_GRANTED] !== 1'b1 || data[STATUS_LOADED] !== 1'b1)
+            race_fault("wrong data", $sformatf("STATUS reads %08h with the macros granted after a load", data));
+        end
+        bist_run(10'h030, "bist_race", status);
+        if (status !== 13'h0003)
+          race_fault("wrong data", $sformatf("BIST over the dictionary banks ends with status %04h", status));
+      end
+    end
+
+    tap_shift_ir(IR_BYPASS, captured);
+    race_watch = 0;
+    if (granted >= 0)
+      dict_loaded = 0;
+
+    // Whatever was held by the request goes once it drops
+    limit = cycle + RACE_LIMIT;
+    if (!dictionary) begin
+      while (chk_frame <= f && cycle < limit)
+        @(posedge clk);
+      if (chk_frame <= f)
+        race_fault("hang", $sformatf("%s %0d cycles after the request dropped", race_state(dictionary), RACE_LIMIT));
+      accepted = seq_accept_cycle[frame_seq_first[f]];
+    end else begin
+      while ((dict_next < dict_stop || (behind && chk_frame <= p)) && cycle < limit)
+        @(posedge clk);
+      if (dict_next < dict_stop)
+        race_fault("hang", $sformatf("%s %0d cycles after the request dropped", race_state(dictionary), RACE_LIMIT));
+      accepted = dict_first_accept;
+      wait_cycles(8);
+
+      // A grant leaves the dictionary not loaded, so the copy reads it back
+      // only when the load went after the release
+      dict_loaded = (granted < 0 || dict_first_accept > granted) && dict_next == dict_stop;
+      dict_first  = d;
+      dict_lines  = 3;
+      dict_length = 96;
+      gen_begin();
+      gen_sequence(5, 96, 32'd104);
+      gen_sequence(7, 0, 32'd0);
+      gen_end(1'b1, 1'b1, g);
+      issue_frames(g + 1);
+      limit = cycle + RACE_LIMIT;
+      while (chk_frame <= g && cycle < limit)
+        @(posedge clk);
+      if (chk_frame <= g)
+        race_fault("hang", $sformatf("dictionary copy frame %0d at position %0d of %0d after %0d cycles", g, chk_pos,
+                                     frame_len[g], RACE_LIMIT));
+    end
+
+    // The lead frame held its schedule, or the trial tested another cycle
+    if (behind && frame_last_beat[p] != lead_end)
+      race_fault("bench", $sformatf("the lead frame's tlast beat went in cycle %s, not %s",
+                                    race_cycle(frame_last_beat[p], first_edge), race_cycle(lead_end, first_edge)));
+    wait_cycles(8);
+    trial_open = 0;
+
+    if (granted >= 0 && accepted >= 0 && accepted < granted)
+      race_before[kind]++;
+    else
+      race_after[kind]++;
+    if (verbose || trial_failures > 0)
+      $display("bist_race: %s due in cycle %s (cycle %0d), accepted in cycle %s, quiet from %s, grant seen in %s: %s%s%s",
+               race_names[kind], race_cycle(offered, first_edge), offered, race_cycle(accepted, first_edge),
+               race_cycle(race_quiet, first_edge), race_cycle(granted, first_edge),
+               (trial_failures == 0) ? "pass" : (race_kind == "") ? "wrong data" : race_kind,
+               (trial_failures == 0) ? "" : {": ", trial_failure},
+               (trial_failures > 1) ? $sformatf("; %0d more, the last: %s", trial_failures - 1, trial_last) : "");
+    if (trial_failures > 0) begin
+      race_failed++;
+      race_restart();
+    end
+  endtask
+
+  task automatic test_bist_race();
+    int p;
+
+    power_on();
+    configure(32'd1, 32'd96, 32'd40, 32'd50, 32'd60, 1'b1);
+    tap_reset_logic();
+    watchdog_cycles = cycle + RACE_KINDS * (RACE_LAST - RACE_FIRST + 1) * 20 * RACE_LIMIT;
+
+    // Lead frame from its first sequence to its tlast beat, on an idle engine
+    race_lead_frame(p);
+    run_frames(p + 1, frame_budget(p, p + 1));
+    race_lead_cycles = int'(frame_last_beat[p] - seq_accept_cycle[frame_seq_first[p]]);
+    $display("bist_race: the lead frame takes %0d cycles from its first sequence to its tlast beat", race_lead_cycles);
+
+    for (int kind = 0; kind < RACE_KINDS; kind++)
+      for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++)
+        race_trial(kind, offset);
+
+    for (int kind = 0; kind < RACE_KINDS; kind++)
+      $display("bist_race: %s due in cycles E%0d to E+%0d: %0d before the grant, %0d after the release", race_names[kind],
+               RACE_FIRST, RACE_LAST, race_before[kind], race_after[kind]);
+    if (race_failed > 0)
+      fail($sformatf("bist_race: %0d of %0d trials failed", race_failed, RACE_KINDS * (RACE_LAST - RACE_FIRST + 1)));
+  endtask
+
 endmodule
