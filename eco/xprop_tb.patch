--- a/tb/xprop_tb.sv
+++ b/tb/xprop_tb.sv
@@ -224,6 +224,11 @@
     #1 rd_rst_n[3] = 1'b1;
     repeat (20) @(posedge hclk);
 
+    // count log entries 0, 1 and 511 before any verdict is logged, whose read data must be known
+    ahb(1'b0, 12'h800, 32'h0);
+    ahb(1'b0, 12'h804, 32'h0);
+    ahb(1'b0, 12'hFFC, 32'h0);
+
     // registers: identification, then threshold 0 on tracks 0 and 1 of group 0 so that they replay
     ahb(1'b0, 12'h000, 32'h0);
     ahb(1'b1, 12'h200, 32'h0);
@@ -248,6 +253,10 @@
     ahb(1'b0, 12'h008, 32'h0);
     ahb(1'b0, 12'h100, 32'h0);
     ahb(1'b0, 12'h104, 32'h0);
+
+    // count log after the 16 verdicts: entry 15 is written, entry 16 is not
+    ahb(1'b0, 12'h83C, 32'h0);
+    ahb(1'b0, 12'h840, 32'h0);
     finish_run();
   end
 
