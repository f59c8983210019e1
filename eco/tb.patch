--- a/tb/dsra_model_pkg.sv
+++ b/tb/dsra_model_pkg.sv
@@ -693,6 +693,13 @@
       flow = data[9:0];
       length = data[23:10];
       catch_up_flags(d);
+
+      // Drop a length of 0 before the lookup, since its entry does not
+      // matter and may never have been written
+      if (length == 0) begin
+        counter[CNT_DROP_INVALID]++;
+        return;
+      end
       if (!steer_known[desc_bank][flow]) begin
         error($sformatf("model: flow %0d at edge %0d looks up bank %0d, whose entry was never written",
                         flow, d, desc_bank));
--- a/tb/tb_jacamar_dsra.sv
+++ b/tb/tb_jacamar_dsra.sv
@@ -1194,6 +1194,16 @@
     return gen_previous_flow;
   endfunction
 
+  // Push a random descriptor, counting those of length 0
+  function automatic void push_random(ref int empty);
+    int flow;
+    int length;
+    flow = random_flow();
+    length = random_length();
+    if (length == 0) empty++;
+    push_desc(flow, length);
+  endfunction
+
   // Keep the descriptor queue topped up in the chosen pattern
   task automatic generator();
     forever begin
--- a/tb/tb_jacamar_dsra_tests.svh
+++ b/tb/tb_jacamar_dsra_tests.svh
@@ -53,19 +53,24 @@
   // One descriptor in four, and single descriptors after idle gaps
   task automatic test_quarter();
     real start_ns;
+    int empty;
     plan.make_traffic(64, 8, 16);
     load_traffic();
     use_flows(plan.grantable_flows(1));
 
     $display("[%0d] single descriptors after gaps of 1 to 20 cycles", cycle);
+    empty = 0;
     for (int gap = 1; gap <= 20; gap++) begin
-      push_desc(random_flow(), random_length());
+      push_random(empty);
       push_gap(gap);
     end
-    push_desc(random_flow(), random_length());
+    push_random(empty);
     quiesce();
-    if (model.counter[CNT_DROP_PARITY] + model.counter[CNT_DROP_INVALID] + model.counter[CNT_DROP_UNUSABLE] != 0) begin
-      model.error("a descriptor after an idle gap was not granted");
+
+    // Only the descriptors of length 0 are dropped
+    if (model.counter[CNT_DROP_PARITY] + model.counter[CNT_DROP_UNUSABLE] != 0 || model.counter[CNT_DROP_INVALID] != empty) begin
+      model.error($sformatf("after idle gaps %0d descriptors were dropped as invalid, %0d of length 0 were sent",
+                            model.counter[CNT_DROP_INVALID], empty));
     end
 
     $display("[%0d] quarter load", cycle);
@@ -95,18 +100,33 @@
 
   // One flow on one channel at full rate, then random back-pressure
   task automatic test_backpressure();
+    int lengths [$];
+    int kept [$];
+    bit in_step;
+
     plan.make_traffic(64, 8, 16);
     load_traffic();
 
     $display("[%0d] one flow on channel 0 at full rate", cycle);
     grant_log.delete();
-    for (int i = 0; i < 200; i++) push_desc(SINGLE_FLOW, random_length());
+    for (int i = 0; i < 200; i++) begin
+      lengths.push_back(random_length());
+      push_desc(SINGLE_FLOW, lengths[i]);
+      if (lengths[i] != 0) kept.push_back(i);
+    end
     quiesce();
-    if (grant_log.size() != 200 || grant_log[199].edge_no - grant_log[0].edge_no != 199) begin
-      model.error($sformatf("%0d grants on channel 0 over %0d cycles, not 200 in a row", grant_log.size(),
-                            grant_log[grant_log.size() - 1].edge_no - grant_log[0].edge_no + 1));
+
+    // Each descriptor of nonzero length is granted in its own cycle, and a length of 0 leaves a gap
+    in_step = grant_log.size() == kept.size() && kept.size() > 0;
+    for (int k = 0; in_step && k < kept.size(); k++) begin
+      if (grant_log[k].edge_no - grant_log[0].edge_no != kept[k] - kept[0]) in_step = 0;
+    end
+    if (!in_step) begin
+      model.error($sformatf("%0d grants on channel 0 over %0d cycles, for %0d descriptors of nonzero length in 200 cycles",
+                            grant_log.size(), grant_log[grant_log.size() - 1].edge_no - grant_log[0].edge_no + 1, kept.size()));
     end else begin
-      $display("[%0d] 200 grants in 200 consecutive cycles, worst latency %0d", cycle, model.worst_latency);
+      $display("[%0d] %0d grants in the cycles of their descriptors, %0d of length 0 dropped, worst latency %0d",
+               cycle, kept.size(), 200 - kept.size(), model.worst_latency);
     end
 
     $display("[%0d] random ready on three channels", cycle);
