--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -2,6 +2,14 @@
 // through a four-phase request and acknowledge, with address and data held in registers while they cross.
 // An access whose address phase finds the core in reset, or whose core resets while it waits, ends with a
 // two-cycle ERROR response, and so does every access of another size.
+//
+// hresetn resets the AHB side only: the response, the access taken in the address phase and whether its request
+// is up. The request, the word it holds (address, direction, write data) and the two synchronizers are not reset
+// by hresetn, so that a request that is up when hresetn asserts stays up, with its word unchanged,
+// until the core acknowledges it: the core carries such an access out whole. A new request rises, and its word is
+// loaded, only once the previous request is down and its acknowledge has fallen. The request falls without an
+// acknowledge only while the core is not ready (in reset, or not yet armed after it), when the core takes
+// nothing from the word.
 module ahb_slave (
   input  logic        hclk,
   input  logic        hresetn,
@@ -36,46 +44,52 @@
   logic        acknowledge_synchronized;
   logic        core_ready_synchronized;
   logic        selected;
+  logic        waiting;
+  logic        launch;
+
+  // AHB side, reset by hresetn
   logic        hreadyout_q;
   logic        hresp_q;
-  logic        data_phase_q;
+  logic        launched_q;
+  logic [9:0]  access_address_q;
+  logic        access_write_q;
+  logic [31:0] hrdata_q;
+
+  // handshake side, not reset by hresetn
   logic        request_q;
   logic        write_q;
   logic [9:0]  address_q;
   logic [31:0] write_data_q;
-  logic [31:0] hrdata_q;
 
-  // Both synchronizers reset to 1. The slave then waits for a stale acknowledge to fall after hresetn before
-  // it raises a request, and takes an access in the first cycle after hresetn instead of refusing it.
-  sync_cell #(
-    .RESET_VALUE(1'b1)
-  ) u_acknowledge_sync (
+  // Neither synchronizer is reset by hresetn. A request that is up must not look acknowledged, and the core's state
+  // is known on the first edge after hresetn, so an access there is taken. While the core is in reset its ready and
+  // acknowledge are low, which clears the request within two hclk edges at power-up.
+  sync_cell u_acknowledge_sync (
     .clk  (hclk),
-    .rst_n(hresetn),
+    .rst_n(1'b1),
     .d    (acknowledge),
     .q    (acknowledge_synchronized)
   );
 
-  sync_cell #(
-    .RESET_VALUE(1'b1)
-  ) u_ready_sync (
+  sync_cell u_ready_sync (
     .clk  (hclk),
-    .rst_n(hresetn),
+    .rst_n(1'b1),
     .d    (core_ready),
     .q    (core_ready_synchronized)
   );
 
   assign selected = hsel && hready && htrans[1];
+  assign waiting = !hreadyout_q && !hresp_q;
+  // the access taken in the address phase raises its request once the previous handshake has ended
+  assign launch = waiting && !launched_q && core_ready_synchronized && !request_q && !acknowledge_synchronized;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       hreadyout_q <= 1'b1;
       hresp_q <= 1'b0;
-      data_phase_q <= 1'b0;
-      request_q <= 1'b0;
-      write_q <= 1'b0;
-      address_q <= '0;
-      write_data_q <= '0;
+      launched_q <= 1'b0;
+      access_address_q <= '0;
+      access_write_q <= 1'b0;
       hrdata_q <= '0;
     end else if (hreadyout_q) begin
       // address phase
@@ -85,10 +99,8 @@
         if (hsize != WORD_SIZE || !core_ready_synchronized) begin
           hresp_q <= 1'b1;
         end else begin
-          address_q <= haddr[11:2];
-          write_q <= hwrite;
-          data_phase_q <= hwrite;
-          request_q <= !hwrite && !acknowledge_synchronized;
+          access_address_q <= haddr[11:2];
+          access_write_q <= hwrite;
         end
       end
     end else if (hresp_q) begin
@@ -96,26 +108,38 @@
       hreadyout_q <= 1'b1;
     end else begin
       // waiting for the core
-      data_phase_q <= 1'b0;
-      if (data_phase_q) begin
-        write_data_q <= hwdata;
-      end
-
       if (!core_ready_synchronized) begin
-        request_q <= 1'b0;
+        launched_q <= 1'b0;
         hresp_q <= 1'b1;
-      end else if (request_q && acknowledge_synchronized) begin
-        request_q <= 1'b0;
+      end else if (launched_q && request_q && acknowledge_synchronized) begin
+        launched_q <= 1'b0;
         hreadyout_q <= 1'b1;
-        if (!write_q) begin
+        if (!access_write_q) begin
           hrdata_q <= read_data;
         end
-      end else if (!request_q && !acknowledge_synchronized) begin
-        request_q <= 1'b1;
+      end else if (launch) begin
+        launched_q <= 1'b1;
       end
     end
   end
 
+  // The request and its word. hwdata is stable through the data phase, which lasts until the access ends.
+  always_ff @(posedge hclk) begin
+    if (!core_ready_synchronized) begin
+      request_q <= 1'b0;
+    end else if (request_q && acknowledge_synchronized) begin
+      request_q <= 1'b0;
+    end else if (launch) begin
+      request_q <= 1'b1;
+    end
+
+    if (launch) begin
+      address_q <= access_address_q;
+      write_q <= access_write_q;
+      write_data_q <= hwdata;
+    end
+  end
+
   assign hreadyout = hreadyout_q;
   assign hresp = hresp_q;
   assign hrdata = hrdata_q;
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -91,7 +91,6 @@
       armed_q <= 1'b0;
       acknowledge_q <= 1'b0;
       busy_q <= 1'b0;
-      read_data_q <= '0;
     end else begin
       if (!request_synchronized) begin
         armed_q <= 1'b1;
@@ -110,12 +109,16 @@
       end else if (log_read_valid) begin
         acknowledge_q <= 1'b1;
       end
+    end
+  end
 
-      if (start && !write && !log_select) begin
-        read_data_q <= register_value;
-      end else if (log_read_valid) begin
-        read_data_q <= log_read_data;
-      end
+  // The read data has no reset: the core reset must not change the word that an acknowledge already on its way to
+  // the AHB slave answers for. It holds the last value read until the next read.
+  always_ff @(posedge clk) begin
+    if (start && !write && !log_select) begin
+      read_data_q <= register_value;
+    end else if (log_read_valid) begin
+      read_data_q <= log_read_data;
     end
   end
 
@@ -123,6 +126,21 @@
   assign read_data = read_data_q;
   assign core_ready = armed_q;
 
+`ifndef SYNTHESIS
+  // The AHB slave must hold its word while the synchronized request is high, through a reset of either side.
+  logic [42:0] word_q;
+  logic        word_watched_q;
+
+  always_ff @(posedge clk) begin
+    word_q <= {address, write, write_data};
+    word_watched_q <= rst_n && request_synchronized;
+    if (rst_n && request_synchronized && word_watched_q && {address, write, write_data} != word_q) begin
+      $error("register file: the AHB word changed from %011h to %011h while the request was high", word_q,
+             {address, write, write_data});
+    end
+  end
+`endif
+
   // address decode
   logic counter_select;
   logic threshold_select;
