--- a/rtl/count_log.sv
+++ b/rtl/count_log.sv
@@ -1,6 +1,7 @@
 // Count log, the last 512 verdicts in two SRAMs with entry bit 0 selecting the SRAM. A log write takes its
 // SRAM first. An AHB read of the same SRAM waits one cycle, and since consecutive writes alternate SRAMs,
-// it always goes in the next cycle. Read data comes back two cycles after the read goes to the SRAM.
+// it always goes in the next cycle. Read data comes back two cycles after the read goes to the SRAM. An entry not
+// yet written since the reset reads as 0, judged on the pointer of the cycle in which the read goes to the SRAM.
 module count_log
   import rwv_pkg::*;
 (
@@ -32,6 +33,9 @@
   logic        read_waiting;
   logic        read_conflict;
   logic        read_go;
+  logic        wrapped_q;
+  logic        unwritten_q;
+  logic        read_unwritten;
   logic [31:0] entry_data;
   logic [31:0] bank_data [BANKS];
 
@@ -71,6 +75,25 @@
     end
   end
 
+  // entries not yet written
+  // The compare is taken when the read goes to the SRAM, after any write that it waited for, and held until the data
+  // is taken, so that a write in the cycle after the read does not count for it.
+  assign read_unwritten = !wrapped_q && (read_entry >= pointer_q);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wrapped_q <= 1'b0;
+      unwritten_q <= 1'b0;
+    end else begin
+      if (write_valid && pointer_q == 9'd511) begin
+        wrapped_q <= 1'b1;
+      end
+      if (read_go) begin
+        unwritten_q <= read_unwritten;
+      end
+    end
+  end
+
   // log SRAMs
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     logic bank_write;
@@ -90,7 +113,7 @@
     );
   end
 
-  assign read_data = bank_data[read_bank_q];
+  assign read_data = unwritten_q ? 32'd0 : bank_data[read_bank_q];
   assign read_valid = read_valid_q;
   assign pointer = pointer_q;
   assign wrap_count = wrap_count_q;
