diff -ru a/rtl/dsra_grant_queue.sv b/rtl/dsra_grant_queue.sv
--- a/rtl/dsra_grant_queue.sv
+++ b/rtl/dsra_grant_queue.sv
@@ -72,7 +72,10 @@
     rin = v;
   end
 
-  assign valid = r.valid;
+  // Drop valid as soon as the reset is asserted. The reset synchronizer
+  // clears asynchronously, while the registers take the reset only at the
+  // next edge, when some bits of the word may clear and others not.
+  assign valid = r.valid & ~rst;
   assign data = r.data;
   assign count = 4'(r.stored) + 4'(r.valid);
 
diff -ru a/rtl/dsra_ring_node.sv b/rtl/dsra_ring_node.sv
--- a/rtl/dsra_ring_node.sv
+++ b/rtl/dsra_ring_node.sv
@@ -161,19 +161,33 @@
     rin = v;
   end
 
+  // Clear the registers at the edge after the one that first sees the
+  // reset. The reset is asserted between edges, so at that first edge some
+  // bits of a word could clear and others not. The frame buffer also keeps
+  // an access that the core may still latch for a few core cycles after the
+  // request below is withdrawn.
+  logic reset_held;
+
+  always_ff @(posedge clk) begin
+    reset_held <= rst;
+  end
+
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (reset_held) begin
       r <= REG_RESET;
     end else begin
       r <= rin;
     end
   end
 
-  assign ring_in_ready = r.in_ready;
-  assign ring_out_valid = r.out_valid;
-  assign ring_out_first = r.out_first;
+  // Drop ready, the output stage's valid and first bits and the access
+  // request as soon as the reset is asserted, because the registers clear
+  // only at a later edge.
+  assign ring_in_ready = r.in_ready & ~rst;
+  assign ring_out_valid = r.out_valid & ~rst;
+  assign ring_out_first = r.out_first & ~rst;
   assign ring_out_data = r.out_data;
-  assign xfer_request = r.request;
+  assign xfer_request = r.request & ~rst;
   assign xfer_write = r.header[8];
   assign xfer_address = r.header[31:16];
   assign xfer_wdata = r.data;
