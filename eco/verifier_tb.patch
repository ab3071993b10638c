--- a/tb/verifier_tb.sv
+++ b/tb/verifier_tb.sv
@@ -6,7 +6,7 @@
 
   import rwv_pkg::*;
 
-  localparam int MAX_PAIRS = 2048;
+  localparam int MAX_PAIRS = 4096;
   localparam int MAX_SEGMENTS = 4096;
   localparam int QUEUE_DEPTH = 16;
   localparam int RECORD_BYTES = 1024;
@@ -4171,6 +4171,358 @@
              ended_first, ended_last, aged);
   endtask
 
+  // Count log of release 1.1: an entry not yet written since the core reset reads 0, judged on LOG_POINTER when the
+  // read reaches the log SRAM. The log is first filled, so that every SRAM word holds a verdict that the core reset
+  // must hide. Every entry is then read right after the reset, part-way through the first lap and past the first
+  // wrap, and reads of the entry at LOG_POINTER are swept against the log write of that entry.
+  localparam int LOG_SWEEP_POINTS = 40;
+  localparam int LOG_SWEEP_MOST = 64;
+  localparam int LOG_SWEEP_HELD = 2;
+  localparam real LOG_SWEEP_FIRST_NS = -40.0;
+  localparam real LOG_SWEEP_LEAD_NS = 100.0;
+
+  // Lanes 0 to verdicts % 32 - 1 take one pair more than the others. Each pair is cut by the next header of its lane,
+  // the last of each lane by a written-stream reset, so that each gets a lost verdict without replay.
+  task automatic log_burst(int verdicts);
+    bit busy;
+    burst_gap = 6;
+    burst_last_none = 1'b0;
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int t = 0; t < TRACKS; t++) begin
+        burst_slot[g][t] = w_slot[g] + 1;
+        burst_left[g][t] = verdicts / (GROUPS * TRACKS) + ((g * TRACKS + t) < verdicts % (GROUPS * TRACKS) ? 1 : 0);
+      end
+    end
+    do begin
+      @(posedge wr_clk);
+      busy = 1'b0;
+      for (int g = 0; g < GROUPS; g++) begin
+        for (int t = 0; t < TRACKS; t++) begin
+          busy |= burst_left[g][t] != 0;
+        end
+      end
+    end while (busy);
+    repeat (4) @(posedge wr_clk);
+    written_reset(400.0);
+  endtask
+
+  task automatic log_core_reset();
+    @(posedge core_clk);
+    #(1.7);
+    core_reset_assert();
+    repeat (6) @(posedge core_clk);
+    #(5.3);
+    core_rst_n = 1'b1;
+    wait (core_released);
+    #(1000.0);
+  endtask
+
+  // every entry against the verdicts seen since the core reset: the latest verdict of the entry, or 0
+  task automatic check_log_all(string when);
+    logic [31:0] data;
+    logic [31:0] expected;
+    int          k;
+    int          unwritten;
+    expect_reg(REG_LOG_POINTER, {8'h00, 8'((log_count / LOG_ENTRIES) & 255), 7'h00, 9'(log_count % LOG_ENTRIES)},
+               32'h00FF_01FF, $sformatf("LOG_POINTER %s", when));
+    unwritten = 0;
+    for (int e = 0; e < LOG_ENTRIES; e++) begin
+      k = -1;
+      expected = 32'h0;
+      if (e < log_count) begin
+        k = e + LOG_ENTRIES * ((log_count - 1 - e) / LOG_ENTRIES);
+        expected = {8'((k / LOG_ENTRIES) & 255), log_verdict[k % LOG_HISTORY]};
+      end else begin
+        unwritten++;
+      end
+      reg_read(REG_LOG + 12'(4 * e), data);
+      if (data !== expected) begin
+        report_error($sformatf("LOG%0d reads %08h %s (LOG_POINTER %0d, wrap count %0d), expected %08h, %s", e, data,
+                               when, log_count % LOG_ENTRIES, log_count / LOG_ENTRIES, expected,
+                               k < 0 ? "not written since the core reset" : verdict_text(expected[23:0])));
+      end
+    end
+    $display("NOTE every count log entry read %s: %0d hold verdicts, %0d not written since the core reset", when,
+             LOG_ENTRIES - unwritten, unwritten);
+  endtask
+
+  // Reads of the entry at LOG_POINTER, each met by the log write of one verdict. The verdict link is held with
+  // verdicts waiting, and for each read verdict_ready is high on one core edge, which releases one verdict at the pins
+  // and lets the next in, and so logs it. The offset of a read is the time of the hclk edge that takes its address
+  // phase less that of this core edge. The cycle in which the read's request reaches the core, less that of the log
+  // write, then steps up by one as the offset grows by a core period, so offsets a fifth of a core period apart (hclk
+  // and core_clk edges meet in five phases) put several reads in each cycle of a window of several cycles. A read
+  // must return either the entry's word before the write (0, or the previous lap's after the first wrap) or the new
+  // entry; taken in order of offset, the outcome changes once, from the old word to the new entry. The last old and
+  // first new reads are less than a core period apart, so their requests came in adjacent cycles, which by the
+  // specification are the cycle before the write (the read goes to the SRAM first and returns the old word) and the
+  // cycle of the write (the write goes first and the read returns it). A read of fixed_entry, if the sweep has one,
+  // is made at fixed_ns. known_old and known_new, if known_old < known_new, are the last old and first new offsets
+  // of an earlier sweep, which this one must agree with.
+  task automatic log_sweep(string name, int points, real first_ns, int fixed_entry, real fixed_ns, real known_old,
+                           real known_new, output real last_old, output real first_new);
+    logic [31:0] pointer;
+    logic [31:0] data;
+    logic [31:0] new_word;
+    logic [31:0] old_word;
+    bit          error;
+    int          cycles;
+    int          base;
+    int          index;
+    int          taken;
+    int          seen;
+    int          olds;
+    int          news;
+    int          changes;
+    int          previous;
+    int          fixed_point;
+    real         c_ref;
+    real         h_ref;
+    real         now;
+    real         target;
+    real         s;
+    real         p;
+    real         s_best;
+    real         p_best;
+    real         miss;
+    real         miss_best;
+    real         gap_most;
+    real         old_last;
+    real         s_act;
+    real         p_act;
+    real         d [LOG_SWEEP_MOST];
+    logic [31:0] read [LOG_SWEEP_MOST];
+    int          kind [LOG_SWEEP_MOST];
+    int          order [LOG_SWEEP_MOST];
+    string       outcome;
+    last_old = 0.0;
+    first_new = 0.0;
+    old_last = 0.0;
+    fixed_point = -1;
+
+    // verdicts wait for the sweep: the east link's skid buffer fills and logs two, the rest wait in the partitions
+    verdict_hold = 1'b1;
+    repeat (4) @(posedge core_clk);
+    log_burst(LOG_SWEEP_HELD * GROUPS * TRACKS);
+    #(2000.0);
+    reg_read(REG_LOG_POINTER, pointer);
+    base = 512 * int'(pointer[23:16]) + int'(pointer[8:0]);
+    if (base < log_count || base > log_count + 4) begin
+      report_error($sformatf("LOG_POINTER reads %08h with the verdict link held, %0d verdicts seen", pointer, log_count));
+    end
+    @(posedge core_clk);
+    c_ref = $realtime;
+    @(posedge hclk);
+    h_ref = $realtime;
+    for (int k = 0; k < points; k++) begin
+      index = base + k;
+      target = first_ns + k * core_period / 5.0;
+      if (index % LOG_ENTRIES == fixed_entry) begin
+        target = fixed_ns;
+        fixed_point = k;
+      end
+
+      // the hclk edge of the next five whose nearest core edge lies closest to the target offset
+      now = $realtime;
+      miss_best = 1.0e9;
+      s_best = 0.0;
+      p_best = 0.0;
+      for (int j = 0; j < 5; j++) begin
+        s = h_ref + ($ceil((now + LOG_SWEEP_LEAD_NS - h_ref) / hclk_period) + j) * hclk_period;
+        p = c_ref + $floor((s - target - c_ref) / core_period + 0.5) * core_period;
+        miss = s - p - target;
+        miss = miss < 0.0 ? -miss : miss;
+        if (miss < miss_best) begin
+          miss_best = miss;
+          s_best = s;
+          p_best = p;
+        end
+      end
+      if (p_best - 1.5 * core_period < now + 1.0 || s_best - hclk_period + 1.0 < now + 1.0) begin
+        report_error($sformatf("bench schedule: sweep %s point %0d cannot be placed", name, k));
+        points = k;
+        break;
+      end
+      seen = verdicts_seen;
+      taken = 0;
+      s_act = 0.0;
+      p_act = 0.0;
+      data = 32'h0;
+      error = 1'b0;
+      cycles = 0;
+      fork
+        begin
+          #(p_best - 1.5 * core_period - $realtime);
+          verdict_hold = 1'b0;
+          #(p_best - 0.5 * core_period - $realtime);
+          verdict_hold = 1'b1;
+          @(posedge core_clk);
+          p_act = $realtime;
+        end
+        begin
+          #(s_best - hclk_period + 1.0 - $realtime);
+          ahb_transfer(1'b0, REG_LOG + 12'(4 * (index % LOG_ENTRIES)), 32'h0, 3'd2, 1'b1, data, error, cycles);
+        end
+        begin
+          #(s_best - hclk_period + 1.0 - $realtime);
+          @(posedge hclk);
+          s_act = $realtime;
+        end
+      join
+      #(2.0 * core_period);
+      taken = verdicts_seen - seen;
+      if (taken != 1) begin
+        report_error($sformatf("bench schedule: sweep %s point %0d releases %0d verdicts", name, k, taken));
+      end
+      if (error || cycles > ACCESS_LIMIT) begin
+        report_error($sformatf("read of LOG%0d in sweep %s: error %0d, %0d hclk cycles", index % LOG_ENTRIES, name,
+                               error, cycles));
+      end
+      d[k] = s_act - p_act;
+      read[k] = data;
+    end
+    verdict_hold = 1'b0;
+    wait_verdicts(20000.0);
+    expect_reg(REG_LOG_POINTER, {8'h00, 8'((log_count / LOG_ENTRIES) & 255), 7'h00, 9'(log_count % LOG_ENTRIES)},
+               32'h00FF_01FF, $sformatf("LOG_POINTER after sweep %s", name));
+    if (log_count < base + points) begin
+      report_error($sformatf("bench schedule: sweep %s ends with %0d verdicts seen, %0d needed", name, log_count,
+                             base + points));
+      return;
+    end
+
+    // each read against the entry before and after its write, then in order of offset
+    for (int k = 0; k < points; k++) begin
+      index = base + k;
+      new_word = {8'((index / LOG_ENTRIES) & 255), log_verdict[index % LOG_HISTORY]};
+      old_word = 32'h0;
+      if (index >= LOG_ENTRIES) begin
+        old_word = {8'(((index - LOG_ENTRIES) / LOG_ENTRIES) & 255), log_verdict[(index - LOG_ENTRIES) % LOG_HISTORY]};
+      end
+      kind[k] = 2;
+      if (read[k] === new_word) begin
+        kind[k] = 1;
+      end else if (read[k] === old_word) begin
+        kind[k] = 0;
+      end else begin
+        outcome = index >= LOG_ENTRIES ? "previous lap" : "not yet written";
+        report_error($sformatf("LOG%0d read at offset %0.3f ns (sweep %s) reads %08h, expected %08h (%s) or the new entry %08h",
+                               index % LOG_ENTRIES, d[k], name, read[k], old_word, outcome, new_word));
+      end
+      if (known_old < known_new && ((d[k] <= known_old && kind[k] != 0) || (d[k] >= known_new && kind[k] != 1))) begin
+        report_error($sformatf("LOG%0d read at offset %0.3f ns (sweep %s) reads %08h, but an earlier sweep gave the word before the write up to %0.3f ns and the new entry from %0.3f ns",
+                               index % LOG_ENTRIES, d[k], name, read[k], known_old, known_new));
+      end
+      order[k] = k;
+      for (int m = k; m > 0 && d[order[m - 1]] > d[order[m]]; m--) begin
+        order[m] = order[m - 1];
+        order[m - 1] = k;
+      end
+    end
+    olds = 0;
+    news = 0;
+    changes = 0;
+    previous = -1;
+    gap_most = 0.0;
+    for (int m = 0; m < points; m++) begin
+      int k;
+      k = order[m];
+      if (m > 0 && d[k] - d[order[m - 1]] > gap_most) begin
+        gap_most = d[k] - d[order[m - 1]];
+      end
+      // the change as later sweeps take it: the last read before the first new entry, whatever it returned
+      if (kind[k] != 1 && news == 0) begin
+        last_old = d[k];
+      end
+      if (kind[k] == 2) begin
+        continue;
+      end
+      if (previous >= 0 && kind[k] != previous) begin
+        changes++;
+      end
+      if (kind[k] == 0) begin
+        olds++;
+        old_last = d[k];
+      end else begin
+        if (news == 0) begin
+          first_new = d[k];
+        end
+        news++;
+      end
+      previous = kind[k];
+    end
+    $display("NOTE sweep %s: %0d reads of LOG%0d to LOG%0d at offsets %0.3f to %0.3f ns, the word before the write up to %0.3f ns (%0d reads), the new entry from %0.3f ns (%0d reads)",
+             name, points, base % LOG_ENTRIES, (base + points - 1) % LOG_ENTRIES, d[order[0]], d[order[points - 1]],
+             old_last, olds, first_new, news);
+    if (olds == 0 || news == 0 || changes != 1 || kind[order[0]] == 1) begin
+      report_error($sformatf("sweep %s: %0d reads give the word before the write and %0d the new entry, with %0d changes in order of offset; expected one change, from the old word to the new entry",
+                             name, olds, news, changes));
+    end else if (first_new - old_last >= core_period) begin
+      report_error($sformatf("bench schedule: sweep %s has no reads in adjacent cycles around the change (%0.3f to %0.3f ns)",
+                             name, old_last, first_new));
+    end
+    if (gap_most >= core_period / 2.0 || last_old - d[order[0]] < 2.0 * core_period ||
+        d[order[points - 1]] - first_new < 2.0 * core_period) begin
+      report_error($sformatf("bench schedule: sweep %s offsets %0.3f to %0.3f ns, largest step %0.3f ns, do not surround the change at %0.3f to %0.3f ns by two cycles",
+                             name, d[order[0]], d[order[points - 1]], gap_most, last_old, first_new));
+    end
+    if (fixed_entry >= 0) begin
+      if (fixed_point < 0) begin
+        report_error($sformatf("bench schedule: sweep %s does not read LOG%0d", name, fixed_entry));
+      end else begin
+        outcome = "neither";
+        if (kind[fixed_point] != 2) begin
+          outcome = kind[fixed_point] == 1 ? "the new entry" : "the word before the write";
+        end
+        $display("NOTE sweep %s: LOG%0d (index %0d) read at offset %0.3f ns reads %08h, %s", name, fixed_entry,
+                 base + fixed_point, d[fixed_point], read[fixed_point], outcome);
+      end
+    end
+  endtask
+
+  task automatic run_log_unwritten();
+    real last_old;
+    real first_new;
+    real unused_old;
+    real unused_new;
+    real e2_ns;
+    real e4_ns;
+
+    // every entry of both SRAMs holds a verdict, then the core reset
+    log_burst(LOG_ENTRIES);
+    wait_verdicts(20000.0);
+    expect_reg(REG_LOG_POINTER, 32'h0001_0000, 32'h00FF_01FF, "LOG_POINTER after 512 verdicts");
+    log_core_reset();
+    check_log_all("right after the core reset");
+
+    // part of the first lap
+    log_burst(6 * GROUPS * TRACKS);
+    wait_verdicts(20000.0);
+    check_log_all("part-way through the first lap");
+
+    // reads of the entry at LOG_POINTER against its log write
+    log_sweep("first_lap", LOG_SWEEP_POINTS, LOG_SWEEP_FIRST_NS, -1, 0.0, 0.0, 0.0, last_old, first_new);
+
+    // Entry 511 is read once in each first wrap, at an offset between the last word before the write and the first
+    // new entry of the sweep above, moved by half a core period. In the first lap its request comes in the cycle
+    // of the log write that wraps LOG_POINTER: the read waits for that write and must see the wrap and return the
+    // entry. In the lap after a second core reset the request comes one cycle earlier: the read goes to the SRAM
+    // before the write and must return 0, not the word of the lap before the reset.
+    e4_ns = (first_new + last_old + core_period) / 2.0;
+    e2_ns = (first_new + last_old - core_period) / 2.0;
+    log_burst(LOG_ENTRIES - 1 - LOG_SWEEP_POINTS / 2 - log_count);
+    wait_verdicts(20000.0);
+    log_sweep("wrap", LOG_SWEEP_POINTS, LOG_SWEEP_FIRST_NS, LOG_ENTRIES - 1, e4_ns, last_old, first_new, unused_old,
+              unused_new);
+    check_log_all("past the first wrap");
+
+    log_core_reset();
+    log_burst(LOG_ENTRIES - 1 - LOG_SWEEP_POINTS / 2 - log_count);
+    wait_verdicts(20000.0);
+    log_sweep("wrap_after_reset", LOG_SWEEP_POINTS, LOG_SWEEP_FIRST_NS, LOG_ENTRIES - 1, e2_ns, last_old, first_new,
+              unused_old, unused_new);
+  endtask
+
   // end of run
 
   // A period of 50 ns is 6.0002 core cycles, so a few hundredths are taken as rounding.
@@ -4455,7 +4807,10 @@
       "headers": run_headers();
       "distance": run_distance();
       "resets": run_resets();
-      "ahb": run_ahb();
+      "ahb": begin
+        run_ahb();
+        run_log_unwritten();
+      end
       "stop_rd": run_stop_readback();
       "stop_wr": run_stop_written();
       "stop_all": run_stop_all();
