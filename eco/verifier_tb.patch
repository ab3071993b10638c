--- a/tb/verifier_tb.sv
+++ b/tb/verifier_tb.sv
@@ -63,6 +63,8 @@
   localparam int REUSE_SHORT_BYTES = 8;
   localparam int REUSE_FILL_BYTES = 64;
   localparam int HOLD_LIMIT_CYCLES = 2000;
+  localparam int FULL_ROUND_PHASE = 3;
+  localparam int FULL_BURST_TRACK = 5;
 
   // pair expectations
   localparam int EXPECT_GRADED = 0;
@@ -676,7 +678,7 @@
     count0 = int'(case_mem[base + 1]);
     count1 = int'(case_mem[base + 2]);
     flags = case_mem[base + 3];
-    rewrite = (flags[3:0] != 4'd0) || (count0 + count1 >= limit);
+    rewrite = (flags[3:0] != 4'd0) || (count0 + count1 >= limit) || count0 == 3 || count1 == 3;
     v = '0;
     v[V_TAG +: 8] = 8'(p_tag[pid]);
     v[V_TRACK +: 3] = 3'(p_track[pid]);
@@ -710,7 +712,8 @@
     int lane;
     lane = g * TRACKS + t;
     case (test_name)
-      "errors": return 32 + (lane + 32 * seq) % 96;
+      "errors": return phase == 1 ? 32 + (lane + 32 * seq) % 96 : full_correction_record(g, t, seq);
+      "full_correction": return full_correction_record(g, t, seq);
       "distance": return 80 + (lane + 5 * seq) % 32;
       "slot_reuse": return (lane + seq) % 32;
       "east_hold": return phase == 2 ? (lane + seq) % 32 : (lane + 32 * seq + 64) % 128;
@@ -728,6 +731,20 @@
     endcase
   endfunction
 
+  // Within correction, the first sixteen records have a codeword at 3 and the others have both at 2 or below. In the
+  // rounds every track of the group has count0, count1 or both at 3.
+  function automatic int full_correction_record(int g, int t, int seq);
+    int mixed [32];
+    int rounds [3][2];
+    mixed = '{32, 47, 57, 36, 45, 33, 38, 39, 77, 64, 49, 52, 37, 55, 70, 79,
+              44, 35, 41, 61, 34, 50, 56, 65, 76, 58, 53, 69, 66, 68, 71, 73};
+    rounds = '{'{32, 39}, '{47, 77}, '{57, 64}};
+    if (phase < FULL_ROUND_PHASE) begin
+      return mixed[(g * TRACKS + t + 5 * seq) % 32];
+    end
+    return rounds[(phase - FULL_ROUND_PHASE) % 3][t % 2];
+  endfunction
+
   function automatic int pick_mode(int g, int t, int seq);
     int rotation [8];
     rotation = '{MODE_MISSED, MODE_MISREAD, MODE_REPEAT, MODE_EARLY, MODE_CUT_MATCH, MODE_CUT_GARBAGE, MODE_SKIP,
@@ -3495,6 +3512,98 @@
     end
   endtask
 
+  // Thresholds 4 to 7, at which a codeword at full correction alone rewrites its pair. Such pairs are first graded
+  // beside pairs of at most two corrections a codeword, then one round each has count0, count1 and both at 3. In a
+  // round the group ends eight such pairs together while the verdict link is held, so that the lost verdicts of a
+  // refused pair and three cut ones are formed between the seventh and eighth grades, and a wr_clk stop right after
+  // the eighth cuts a pair on each other track. The decoder's counts still hold the last grade when those lost
+  // verdicts are formed, and none of them may take a replay from it.
+  task automatic run_full_correction();
+    stream_gaps = 1'b0;
+    junk_starts = 1'b0;
+    ready_random = 1'b0;
+    check_counters();
+    clear_counters();
+    for (int n = 0; n < 32; n++) begin
+      reg_write(REG_THRESHOLD + 12'(4 * n), 32'(4 + n % 4));
+    end
+
+    phase = 2;
+    for (int g = 0; g < GROUPS; g++) begin
+      configure_group(g, PAIR_BYTES + 1, 520.0 * rd_period[g], 15 * g, 1'b0);
+      start_group(g, 2);
+    end
+    wait_groups_written();
+    wait_settled(80000.0);
+    check_counters();
+
+    // a lost pair's readback would only be dropped, so it is left out
+    skip_lost = 1'b1;
+    for (int k = 0; k < 3; k++) begin
+      phase = FULL_ROUND_PHASE + k;
+      full_correction_round(k, FULL_BURST_TRACK);
+    end
+  endtask
+
+  task automatic full_correction_round(int g, int t);
+    int  first_seq;
+    int  seventh;
+    int  eighth;
+    int  refused;
+    real first_cut;
+
+    first_seq = track_seq[g][TRACKS - 1];
+    hold_aligned_group(g, t);
+    seventh = -1;
+    eighth = -1;
+    refused = -1;
+    for (int pid = 0; pid < pair_count; pid++) begin
+      if (p_group[pid] == g && p_seq[pid] == first_seq && p_track[pid] == TRACKS - 2) begin
+        seventh = pid;
+      end
+      if (p_group[pid] == g && p_seq[pid] == first_seq && p_track[pid] == TRACKS - 1) begin
+        eighth = pid;
+      end
+      if (p_group[pid] == g && p_track[pid] == t && p_seq[pid] == first_seq + 4) begin
+        refused = pid;
+      end
+    end
+
+    // one pair on each other track, still being written at the stop
+    for (int k = 0; k < TRACKS; k++) begin
+      if (k != t) begin
+        pairs_left[g][k] = 1;
+        w_next_slot[g][k] = w_slot[g] + 1;
+      end
+    end
+    while (p_verdicts[eighth] == 0) begin
+      @(posedge core_clk);
+    end
+    stop_written_clock(1'b1, 4.0 * wr_period, 1'b0);
+    wait_groups_written();
+    wait_settled(80000.0);
+
+    // the lost verdicts must have been formed where planned
+    if (refused < 0 || p_verdicts[refused] == 0 || p_offer_time[refused] < p_offer_time[seventh] ||
+        p_offer_time[refused] > p_offer_time[eighth]) begin
+      report_error($sformatf("bench schedule: no refused pair of group %0d between its last two grades", g));
+    end
+    first_cut = 1.0e30;
+    for (int pid = 0; pid < pair_count; pid++) begin
+      if (p_group[pid] == g && p_cut[pid] && p_verdicts[pid] > 0 && p_offer_time[pid] > p_offer_time[eighth] &&
+          p_offer_time[pid] < first_cut) begin
+        first_cut = p_offer_time[pid];
+      end
+    end
+    if (first_cut > p_offer_time[eighth] + INTERVAL_LIMIT * core_period) begin
+      report_error($sformatf("bench schedule: no pair of group %0d cut by the stop gets its verdict within %0d cycles",
+                             g, INTERVAL_LIMIT));
+    end
+    $display("NOTE group %0d: refused pair %0d cycles after the seventh grade, first cut pair %0d after the eighth", g,
+             int'((p_offer_time[refused] - p_offer_time[seventh]) / core_period),
+             int'((first_cut - p_offer_time[eighth]) / core_period));
+  endtask
+
   task automatic run_headers();
     junk_starts = 1'b1;
     phase = 1;
@@ -4944,7 +5053,11 @@
     bring_up();
     case (test_name)
       "workload": run_workload();
-      "errors": run_errors();
+      "errors": begin
+        run_errors();
+        run_full_correction();
+      end
+      "full_correction": run_full_correction();
       "headers": run_headers();
       "distance": run_distance();
       "resets": run_resets();
