--- a/rtl/verdict_former.sv
+++ b/rtl/verdict_former.sv
@@ -54,6 +54,7 @@
   logic [2:0]              track_threshold;
   logic [2:0]              corrected;
   logic                    by_count;
+  logic                    at_full_correction;
   logic                    rewrite;
   logic [VERDICT_BITS-1:0] graded;
   logic [VERDICT_BITS-1:0] lost_verdict;
@@ -74,7 +75,10 @@
   assign track_threshold = threshold[THRESHOLD_BITS*meta[4:2] +: THRESHOLD_BITS];
   assign corrected = 3'(count0) + 3'(count1);
   assign by_count = corrected >= track_threshold;
-  assign rewrite = pair_lost || fail0 || fail1 || miscorrect0 || miscorrect1 || by_count;
+
+  // A codeword that needed all three corrections is one error from failing, so its pair is rewritten at any threshold.
+  assign at_full_correction = (count0 == 2'd3) || (count1 == 2'd3);
+  assign rewrite = pair_lost || fail0 || fail1 || miscorrect0 || miscorrect1 || by_count || at_full_correction;
 
   always_comb begin
     graded = '0;
