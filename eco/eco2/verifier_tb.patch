--- a/tb/verifier_tb.sv
+++ b/tb/verifier_tb.sv
@@ -400,6 +400,8 @@
   logic [23:0] log_verdict [LOG_HISTORY];
   bit          ahb_lock;
   bit          ahb_in_data_phase;
+  real         ahb_address_time;
+  real         hresetn_fall_time;
   int          access_cycles_max;
 
   // measurements
@@ -647,6 +649,8 @@
     log_count = 0;
     ahb_lock = 1'b0;
     ahb_in_data_phase = 1'b0;
+    ahb_address_time = 0.0;
+    hresetn_fall_time = 0.0;
     access_cycles_max = 0;
     measure_interval = 1'b0;
     log_reading = 1'b0;
@@ -2529,6 +2533,10 @@
     hresetn_low_seen = hresetn === 1'b0;
   end
 
+  always @(negedge hresetn) begin
+    hresetn_fall_time = $realtime;
+  end
+
   // core reset release: every core flop leaves reset on the fourth core_clk edge
   task automatic watch_core_release();
     forever begin
@@ -2548,6 +2556,7 @@
                               output bit error, output int cycles);
     bit first_error;
     bit core_down;
+    bit abandoned;
     while (ahb_lock) begin
       @(posedge hclk);
     end
@@ -2565,6 +2574,7 @@
     do begin
       @(posedge hclk);
     end while (hreadyout !== 1'b1);
+    ahb_address_time = $realtime;
     core_down = core_rst_n !== 1'b1;
     #(1.0);
     hsel = 1'b0;
@@ -2575,8 +2585,16 @@
     ahb_in_data_phase = 1'b1;
     cycles = 0;
     first_error = 1'b0;
+    abandoned = 1'b0;
     forever begin
-      @(posedge hclk);
+      if (hresetn === 1'b1 && hresetn_fall_time < ahb_address_time) begin
+        @(posedge hclk or negedge hresetn);
+      end
+      // hresetn abandons the access at once, and the slave owes it no response
+      if (hresetn !== 1'b1 || hresetn_fall_time >= ahb_address_time) begin
+        abandoned = 1'b1;
+        break;
+      end
       cycles++;
       if (hreadyout === 1'b1) begin
         break;
@@ -2592,6 +2610,10 @@
     ahb_in_data_phase = 1'b0;
     rdata = hrdata;
     error = hresp === 1'b1;
+    if (abandoned) begin
+      ahb_lock = 1'b0;
+      return;
+    end
     if (error && !first_error) begin
       report_error($sformatf("ERROR response to %03h without its first cycle (hreadyout low)", address));
     end
@@ -3354,6 +3376,257 @@
     hit_core();
   endtask
 
+  // register accesses against resets
+
+  localparam logic [11:0] REG_THRESHOLD5 = REG_THRESHOLD + 12'h014;
+  localparam logic [11:0] REG_THRESHOLD9 = REG_THRESHOLD + 12'h024;
+  localparam int CORE_RESET_READS = 48;
+  localparam int HRESET_WRITES = 64;
+  localparam int HRESET_LOG_READS = 72;
+
+  function automatic logic [31:0] control_model();
+    logic [31:0] value;
+    value = 32'h0;
+    for (int g = 0; g < GROUPS; g++) begin
+      value[g] = group_enabled[g];
+    end
+    return value;
+  endfunction
+
+  // Waits for the hclk edge that lies in fifth j of a core_clk cycle. Consecutive hclk edges step through all five,
+  // so a sweep that takes j from its point number meets the core clock at every phase.
+  task automatic hclk_edge_at_phase(int j);
+    do begin
+      @(posedge hclk);
+    end while (int'($floor(($realtime - last_core_edge) / core_period * 5.0)) % 5 != j);
+  endtask
+
+  // hresetn falls offset_ns after the address phase of the access under way and rises 1 ns before the next hclk edge
+  // at least 2 ns later. No hclk edge sees it low, and the slave is back as early as it can be.
+  task automatic hreset_pulse(real offset_ns);
+    real fall;
+    wait (ahb_in_data_phase);
+    fall = ahb_address_time + offset_ns;
+    #(fall - $realtime);
+    hresetn = 1'b0;
+    #(ahb_address_time + $ceil((fall + 2.0 - ahb_address_time) / hclk_period) * hclk_period - 1.0 - $realtime);
+    hresetn = 1'b1;
+  endtask
+
+  // THRESHOLD5 holds 7, not its reset value, and is read with core_rst_n falling a quarter hclk cycle later each
+  // time, from the address phase until well after the read has ended, and with the address phase on each phase of
+  // core_clk in turn. A read still waiting when the reset falls must end with ERROR, or with OKAY and the value it
+  // read. The offsets that give OKAY are printed.
+  task automatic core_reset_read_sweep();
+    logic [31:0] data;
+    bit          error;
+    int          cycles;
+    int          refused;
+    int          answered;
+    int          finished;
+    real         offset;
+    real         end_time;
+    real         release_time;
+    real         refused_first;
+    real         refused_last;
+    real         answered_first;
+    real         answered_last;
+    real         finished_first;
+    refused = 0;
+    answered = 0;
+    finished = 0;
+    refused_first = 0.0;
+    refused_last = 0.0;
+    answered_first = 0.0;
+    answered_last = 0.0;
+    finished_first = 0.0;
+    for (int k = 0; k < CORE_RESET_READS; k++) begin
+      offset = 1.5 + k * hclk_period / 4.0;
+      reg_write(REG_THRESHOLD5, 32'h7);
+      hclk_edge_at_phase(k % 5);
+      #(1.0);
+      end_time = 0.0;
+      fork
+        begin
+          ahb_transfer(1'b0, REG_THRESHOLD5, 32'h0, 3'd2, 1'b1, data, error, cycles);
+          end_time = $realtime;
+        end
+        begin
+          wait (ahb_in_data_phase);
+          #(ahb_address_time + offset - $realtime);
+          core_reset_assert();
+        end
+      join
+
+      if (end_time < core_reset_time) begin
+        if (error || data !== 32'h7) begin
+          report_error($sformatf("read of THRESHOLD5 ended before the core reset: error %0d, %08h, expected 00000007",
+                                 error, data));
+        end
+        finished_first = finished == 0 ? offset : finished_first;
+        finished++;
+      end else if (error) begin
+        refused_first = refused == 0 ? offset : refused_first;
+        refused_last = offset;
+        refused++;
+      end else if (data === 32'h7) begin
+        answered_first = answered == 0 ? offset : answered_first;
+        answered_last = offset;
+        answered++;
+      end else begin
+        report_error($sformatf("read of THRESHOLD5 waiting when core_rst_n falls %0.1f ns after its address phase gets OKAY with %08h; expected ERROR, or OKAY with 00000007 as written",
+                               offset, data));
+      end
+      if (cycles > ACCESS_LIMIT) begin
+        report_error($sformatf("read of THRESHOLD5 with core_rst_n falling %0.1f ns after its address phase takes %0d hclk cycles",
+                               offset, cycles));
+      end
+
+      repeat (3) @(posedge hclk);
+      @(posedge core_clk);
+      #(2.2);
+      core_rst_n = 1'b1;
+      release_time = $realtime;
+      wait (core_released);
+      wait ($realtime >= release_time + 10.0 * hclk_period);
+    end
+
+    $display("NOTE core reset against a read of THRESHOLD5 holding 00000007: %0d reads with core_rst_n falling %0.1f to %0.1f ns after the address phase; %0d ERROR, %0d OKAY with 00000007, %0d ended before the reset",
+             CORE_RESET_READS, 1.5, 1.5 + (CORE_RESET_READS - 1) * hclk_period / 4.0, refused, answered, finished);
+    if (refused > 0) begin
+      $display("NOTE a read waiting when core_rst_n falls gets ERROR for falls %0.1f to %0.1f ns after its address phase",
+               refused_first, refused_last);
+    end
+    if (answered > 0) begin
+      $display("NOTE a read waiting when core_rst_n falls gets OKAY with the value read for falls %0.1f to %0.1f ns after its address phase (core_clk %0.3f ns, hclk %0.3f ns)",
+               answered_first, answered_last, core_period, hclk_period);
+    end else begin
+      $display("NOTE no read waiting when core_rst_n falls gets OKAY");
+    end
+    if (finished > 0) begin
+      $display("NOTE reads end before core_rst_n falls from %0.1f ns after the address phase", finished_first);
+    end
+    if (refused + answered == 0 || finished == 0) begin
+      report_error("bench schedule: the core resets of the THRESHOLD5 reads do not cover the whole access");
+    end
+  endtask
+
+  // The access on the first hclk edge after an hresetn pulse, to THRESHOLD9. It is a read that must return
+  // THRESHOLD9 (kind 0), or a write that must land (kind 1), or a write that a second pulse cuts second_ns after its
+  // address phase (kind 2), followed by a read on the first edge after that pulse, which must find THRESHOLD9 as it
+  // was or as the cut write left it.
+  task automatic hreset_follow(int kind, real second_ns, string what, inout int longest);
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] value;
+    bit          error;
+    int          cycles;
+    string       access;
+    access = "read";
+    if (kind == 1) begin
+      access = "write";
+    end
+    old_value = 32'(threshold[9]);
+    value = old_value == 32'h1 ? 32'h2 : (old_value == 32'h2 ? 32'h4 : 32'h1);
+    if (kind == 0) begin
+      ahb_transfer(1'b0, REG_THRESHOLD9, 32'h0, 3'd2, 1'b1, data, error, cycles);
+      value = old_value;
+    end else if (kind == 1) begin
+      ahb_transfer(1'b1, REG_THRESHOLD9, value, 3'd2, 1'b1, data, error, cycles);
+      reg_read(REG_THRESHOLD9, data);
+    end else begin
+      fork
+        ahb_transfer(1'b1, REG_THRESHOLD9, value, 3'd2, 1'b1, data, error, cycles);
+        hreset_pulse(second_ns);
+      join
+      ahb_transfer(1'b0, REG_THRESHOLD9, 32'h0, 3'd2, 1'b1, data, error, cycles);
+    end
+    longest = cycles > longest ? cycles : longest;
+    if (error || cycles > ACCESS_LIMIT) begin
+      report_error($sformatf("%s of THRESHOLD9 on the first hclk edge after hresetn (%s): error %0d, %0d hclk cycles",
+                             access, what, error, cycles));
+    end
+
+    if (kind == 2 && data !== old_value && data !== value) begin
+      report_error($sformatf("THRESHOLD9 reads %08h after a second hresetn cut its write of %08h (%s); expected that or the value before, %08h",
+                             data, value, what, old_value));
+    end else if (kind != 2 && data !== value) begin
+      report_error($sformatf("THRESHOLD9 reads %08h after a %s on the first hclk edge after hresetn (%s), expected %08h",
+                             data, access, what, value));
+    end
+    threshold[9] = int'(data[2:0]);
+    threshold_old[9] = threshold[9];
+  endtask
+
+  // hresetn alone against a write of THRESHOLD5 or CONTROL, falling an eighth of an hclk cycle later each time, with
+  // the address phase on each of the five phases of core_clk in turn. The interrupted write lands whole or not at
+  // all, and no other register changes.
+  task automatic hreset_write_sweep();
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [11:0] address;
+    bit          error;
+    int          cycles;
+    int          follow_longest;
+    int          landed;
+    real         offset;
+    string       name;
+    landed = 0;
+    follow_longest = 0;
+    for (int k = 0; k < HRESET_WRITES; k++) begin
+      offset = 1.5 + k * hclk_period / 8.0;
+      if ((k / 2) % 2 == 0) begin
+        address = REG_THRESHOLD5;
+        name = "THRESHOLD5";
+        old_value = 32'(threshold[5]);
+        new_value = old_value >= 32'h7 || old_value < 32'h5 ? 32'h5 : old_value + 32'h1;
+      end else begin
+        address = REG_CONTROL;
+        name = "CONTROL";
+        old_value = control_model();
+        new_value = old_value == 32'hF ? 32'h9 : (old_value == 32'h9 ? 32'h6 : 32'hF);
+      end
+
+      hclk_edge_at_phase(k % 5);
+      #(1.0);
+      fork
+        ahb_transfer(1'b1, address, new_value, 3'd2, 1'b1, data, error, cycles);
+        begin
+          hreset_pulse(offset);
+          hreset_follow(k % 3, 1.5 + hclk_period / 4.0 * ((k / 3) % 4),
+                        $sformatf("falling %0.1f ns into a write of %s", offset, name), follow_longest);
+        end
+      join
+
+      reg_read(address, data);
+      if (data === new_value) begin
+        landed++;
+      end else if (data !== old_value) begin
+        report_error($sformatf("%s reads %08h after hresetn fell %0.1f ns into its write of %08h; expected that or the value before, %08h",
+                               name, data, offset, new_value, old_value));
+      end
+      if (address == REG_THRESHOLD5) begin
+        threshold[5] = int'(data[2:0]);
+        threshold_old[5] = threshold[5];
+      end else begin
+        for (int g = 0; g < GROUPS; g++) begin
+          group_enabled[g] = data[g];
+        end
+      end
+    end
+
+    // nothing else moved
+    for (int n = 0; n < 32; n++) begin
+      expect_reg(REG_THRESHOLD + 12'(4 * n), 32'(threshold[n]), 32'hFFFF_FFFF, "THRESHOLD after the hresetn writes");
+    end
+    expect_reg(REG_CONTROL, control_model(), 32'hFFFF_FFFF, "CONTROL after the hresetn writes");
+    set_control(32'hF);
+    $display("NOTE hresetn against writes: %0d writes of THRESHOLD5 and CONTROL with hresetn falling %0.1f to %0.1f ns after the address phase, %0d landed, %0d did not; the access after hresetn took up to %0d hclk cycles",
+             HRESET_WRITES, 1.5, 1.5 + (HRESET_WRITES - 1) * hclk_period / 8.0, landed, HRESET_WRITES - landed,
+             follow_longest);
+  endtask
+
   // runs
 
   task automatic bring_up();
@@ -3767,6 +4040,10 @@
     #(6000.0);
     stop_traffic();
     wait_settled(80000.0);
+
+    // register accesses against either reset, with the streams idle
+    hreset_write_sweep();
+    core_reset_read_sweep();
   endtask
 
   // The FIFOs then hold entries written before the reset, and the core reset must clear both pointers although
@@ -4291,11 +4568,22 @@
   localparam int LOG_SWEEP_MOST = 64;
   localparam int LOG_SWEEP_HELD = 2;
   localparam real LOG_SWEEP_FIRST_NS = -40.0;
+  localparam int READ_REQUEST_EDGES = 1;
   localparam real LOG_SWEEP_LEAD_NS = 100.0;
   localparam int LOG_SLOT_FIRST = -4;
   localparam int LOG_SLOT_LAST = 3;
   localparam int LOG_SLOTS = LOG_SLOT_LAST - LOG_SLOT_FIRST + 1;
 
+  // A read's request goes out on the first hclk edge of its data phase, as a write's does, and so meets the log write
+  // that much later than its address phase. LOG_SWEEP_FIRST_NS and the slots are counted from the request's edge.
+  function automatic real read_request_ns();
+    return READ_REQUEST_EDGES * hclk_period;
+  endfunction
+
+  function automatic real log_sweep_first();
+    return LOG_SWEEP_FIRST_NS - read_request_ns();
+  endfunction
+
   // Lanes 0 to verdicts % 32 - 1 take one pair more than the others. Each pair is cut by the next header of its lane,
   // the last of each lane by a written-stream reset, so that each gets a lost verdict without replay.
   task automatic log_burst(int verdicts);
@@ -4644,9 +4932,13 @@
     real         d [2 * LOG_SLOTS];
     string       outcomes [2];
     string       register_name [2];
+    int          first_slot;
+    int          last_slot;
+    first_slot = LOG_SLOT_FIRST - int'($floor(read_request_ns() / core_period + 0.5));
+    last_slot = first_slot + LOG_SLOTS - 1;
     register_name = '{"LOG_POINTER", "the entry at LOG_POINTER"};
 
-    // point k reads LOG_POINTER if k is even, else the entry, in slot LOG_SLOT_FIRST + k / 2
+    // point k reads LOG_POINTER if k is even, else the entry, in slot first_slot + k / 2
     log_hold(GROUPS * TRACKS, base);
     @(posedge core_clk);
     c_ref = $realtime;
@@ -4654,7 +4946,7 @@
     h_ref = $realtime;
     for (k = 0; k < 2 * LOG_SLOTS; k++) begin
       index = base + k;
-      slot = LOG_SLOT_FIRST + k / 2;
+      slot = first_slot + k / 2;
       log_point(name, k, c_ref, h_ref, (real'(slot) - 0.5) * core_period,
                 k % 2 == 0 ? REG_LOG_POINTER : REG_LOG + 12'(4 * (index % LOG_ENTRIES)), placed, d[k], read[k]);
       if (!placed) begin
@@ -4688,7 +4980,7 @@
       kind[k] = read[k] === new_word ? 1 : (read[k] === old_word ? 0 : 2);
       if (kind[k] == 2) begin
         report_error($sformatf("%s (LOG%0d) read in slot %0d at offset %0.3f ns (sweep %s) reads %08h, expected %08h before the write or %08h after it",
-                               register_name[k % 2], index % LOG_ENTRIES, LOG_SLOT_FIRST + k / 2, d[k], name,
+                               register_name[k % 2], index % LOG_ENTRIES, first_slot + k / 2, d[k], name,
                                read[k], old_word, new_word));
       end
     end
@@ -4696,36 +4988,92 @@
     // the first slot with the new word, for each register
     for (int r = 0; r < 2; r++) begin
       outcomes[r] = "";
-      change[r] = LOG_SLOT_LAST + 1;
+      change[r] = last_slot + 1;
       steady[r] = 1'b1;
       for (int j = 0; j < LOG_SLOTS; j++) begin
         k = 2 * j + r;
         outcomes[r] = {outcomes[r], kind[k] == 0 ? "o" : (kind[k] == 1 ? "n" : "x")};
-        if (kind[k] == 1 && change[r] > LOG_SLOT_LAST) begin
-          change[r] = LOG_SLOT_FIRST + j;
+        if (kind[k] == 1 && change[r] > last_slot) begin
+          change[r] = first_slot + j;
         end
-        if (kind[k] == 2 || (kind[k] == 0 && change[r] <= LOG_SLOT_LAST)) begin
+        if (kind[k] == 2 || (kind[k] == 0 && change[r] <= last_slot)) begin
           steady[r] = 1'b0;
         end
       end
     end
     $display("NOTE sweep %s: LOG_POINTER and LOG%0d to LOG%0d in slots %0d to %0d (o the word before the write, n after it): LOG_POINTER %s, entry %s",
-             name, base % LOG_ENTRIES, (base + 2 * LOG_SLOTS - 1) % LOG_ENTRIES, LOG_SLOT_FIRST, LOG_SLOT_LAST,
+             name, base % LOG_ENTRIES, (base + 2 * LOG_SLOTS - 1) % LOG_ENTRIES, first_slot, last_slot,
              outcomes[0], outcomes[1]);
-    if (!steady[0] || change[0] < LOG_SLOT_FIRST + 2 || change[0] > LOG_SLOT_LAST) begin
+    if (!steady[0] || change[0] < first_slot + 2 || change[0] > last_slot) begin
       report_error($sformatf("bench schedule: sweep %s: LOG_POINTER reads %s in slots %0d to %0d, with no single change from the pointer before the write to the one after it in slots %0d to %0d",
-                             name, outcomes[0], LOG_SLOT_FIRST, LOG_SLOT_LAST, LOG_SLOT_FIRST + 2, LOG_SLOT_LAST));
+                             name, outcomes[0], first_slot, last_slot, first_slot + 2, last_slot));
     end else if (!steady[1] || change[1] != change[0] - 1) begin
       report_error($sformatf("sweep %s: the entry at LOG_POINTER reads %s in slots %0d to %0d against LOG_POINTER's %s; a request in the cycle of the log write (slot %0d) must return the new entry and one in the cycle before (slot %0d) the word before the write",
-                             name, outcomes[1], LOG_SLOT_FIRST, LOG_SLOT_LAST, outcomes[0], change[0] - 1,
+                             name, outcomes[1], first_slot, last_slot, outcomes[0], change[0] - 1,
                              change[0] - 2));
     end else begin
       $display("NOTE sweep %s: request in the cycle of the log write in slot %0d, the read before it returns %08h and the read in it %08h",
-               name, change[1], read[2 * (change[1] - 1 - LOG_SLOT_FIRST) + 1],
-               read[2 * (change[1] - LOG_SLOT_FIRST) + 1]);
+               name, change[1], read[2 * (change[1] - 1 - first_slot) + 1],
+               read[2 * (change[1] - first_slot) + 1]);
     end
   endtask
 
+  // Reads of the entry at LOG_POINTER at an offset whose request comes in the cycle of that entry's log write, so
+  // that the read waits for the write in the count log, with hresetn falling an eighth of an hclk cycle later each
+  // time. The entry read again afterwards must hold the new verdict.
+  task automatic log_hreset_sweep(string name, real target);
+    logic [31:0] new_word;
+    logic [31:0] unused;
+    logic [31:0] again [HRESET_LOG_READS];
+    bit          placed;
+    bit          complete;
+    int          base;
+    int          index;
+    int          follow_longest;
+    real         offset;
+    real         d;
+    real         c_ref;
+    real         h_ref;
+    follow_longest = 0;
+
+    log_hold(3 * GROUPS * TRACKS, base);
+    @(posedge core_clk);
+    c_ref = $realtime;
+    @(posedge hclk);
+    h_ref = $realtime;
+    for (int k = 0; k < HRESET_LOG_READS; k++) begin
+      index = base + k;
+      offset = 1.5 + k * hclk_period / 8.0;
+      fork
+        log_point(name, k, c_ref, h_ref, target, REG_LOG + 12'(4 * (index % LOG_ENTRIES)), placed, d, unused);
+        begin
+          hreset_pulse(offset);
+          hreset_follow(k % 3, 1.5 + hclk_period / 4.0 * ((k / 3) % 4),
+                        $sformatf("falling %0.1f ns into a read of LOG%0d at offset %0.3f ns, sweep %s", offset,
+                                  index % LOG_ENTRIES, target, name), follow_longest);
+        end
+      join
+      reg_read(REG_LOG + 12'(4 * (index % LOG_ENTRIES)), again[k]);
+    end
+    log_release(name, base + HRESET_LOG_READS, complete);
+    if (!complete) begin
+      return;
+    end
+
+    for (int k = 0; k < HRESET_LOG_READS; k++) begin
+      index = base + k;
+      new_word = {8'((index / LOG_ENTRIES) & 255), log_verdict[index % LOG_HISTORY]};
+      if (again[k] !== new_word) begin
+        report_error($sformatf("LOG%0d reads %08h after hresetn fell %0.1f ns into a read of it (sweep %s), expected the new entry %08h",
+                               index % LOG_ENTRIES, again[k], 1.5 + k * hclk_period / 8.0, name, new_word));
+      end
+    end
+    expect_reg(REG_THRESHOLD9, 32'(threshold[9]), 32'hFFFF_FFFF, $sformatf("THRESHOLD9 after sweep %s", name));
+    $display("NOTE sweep %s: %0d reads of LOG%0d to LOG%0d at offset %0.3f ns with hresetn falling %0.1f to %0.1f ns after the address phase; the access after hresetn took up to %0d hclk cycles",
+             name, HRESET_LOG_READS, base % LOG_ENTRIES, (base + HRESET_LOG_READS - 1) % LOG_ENTRIES, target,
+             1.5, 1.5 + (HRESET_LOG_READS - 1) * hclk_period / 8.0, follow_longest);
+  endtask
+
   task automatic run_log_unwritten();
     real last_old;
     real first_new;
@@ -4747,7 +5095,7 @@
     check_log_all("part-way through the first lap");
 
     // reads of the entry at LOG_POINTER against its log write
-    log_sweep("first_lap", LOG_SWEEP_POINTS, LOG_SWEEP_FIRST_NS, -1, 0.0, 0.0, 0.0, last_old, first_new);
+    log_sweep("first_lap", LOG_SWEEP_POINTS, log_sweep_first(), -1, 0.0, 0.0, 0.0, last_old, first_new);
 
     // the request cycles of the change, against LOG_POINTER
     log_cycle_check("cycles_first_lap");
@@ -4761,7 +5109,7 @@
     e2_ns = (first_new + last_old - core_period) / 2.0;
     log_burst(LOG_ENTRIES - 1 - LOG_SWEEP_POINTS / 2 - log_count);
     wait_verdicts(20000.0);
-    log_sweep("wrap", LOG_SWEEP_POINTS, LOG_SWEEP_FIRST_NS, LOG_ENTRIES - 1, e4_ns, last_old, first_new, unused_old,
+    log_sweep("wrap", LOG_SWEEP_POINTS, log_sweep_first(), LOG_ENTRIES - 1, e4_ns, last_old, first_new, unused_old,
               unused_new);
     check_log_all("past the first wrap");
     log_cycle_check("cycles_second_lap");
@@ -4769,8 +5117,11 @@
     log_core_reset();
     log_burst(LOG_ENTRIES - 1 - LOG_SWEEP_POINTS / 2 - log_count);
     wait_verdicts(20000.0);
-    log_sweep("wrap_after_reset", LOG_SWEEP_POINTS, LOG_SWEEP_FIRST_NS, LOG_ENTRIES - 1, e2_ns, last_old, first_new,
+    log_sweep("wrap_after_reset", LOG_SWEEP_POINTS, log_sweep_first(), LOG_ENTRIES - 1, e2_ns, last_old, first_new,
               unused_old, unused_new);
+
+    // hresetn against a read that waits for the log write of its entry
+    log_hreset_sweep("log_hresetn", e4_ns);
   endtask
 
   // end of run
