--- a/rtl/dsra_steering.sv
+++ b/rtl/dsra_steering.sv
@@ -82,11 +82,13 @@
     row = macro_rdata[{r.lookup.bank, r.lookup.high}];
     entry = r.lookup.odd ? row[63:32] : row[31:0];
 
-    // decode the entry
+    // Decode the entry. From engineering change 1 on, a descriptor of
+    // length 0 is dropped as if its entry were invalid.
     v.result.valid = r.lookup.valid;
     if (r.lookup.valid) begin
       v.result.parity_error = r.lookup.parity_error;
-      v.result.invalid = ~entry.valid | (|entry.reserved) | ({24'd0, entry.queue} >= 32'(QUEUES));
+      v.result.invalid = ~entry.valid | (|entry.reserved) | ({24'd0, entry.queue} >= 32'(QUEUES))
+                       | (r.lookup.length == '0);
       v.result.bank = r.lookup.bank;
       v.result.group = entry.group;
       v.result.queue = entry.queue;
