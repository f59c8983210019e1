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
@@ -1653,10 +1663,33 @@
     $display("[%0d] out of reset, INFO %h, %0d queues", cycle, info, queues);
   endtask
 
+  // Run the tests that +test names, separated by commas, with a core reset
+  // at its minimum length between two of them
+  task automatic run_test();
+    string names [$];
+    int from;
+    from = 0;
+    for (int i = 0; i <= test.len(); i++) begin
+      if (i == test.len() || test.substr(i, i) == ",") begin
+        names.push_back(test.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    foreach (names[i]) begin
+      if (i > 0) begin
+        check_counters();
+        $display("[%0d] core reset before test %s", cycle, names[i]);
+        core_reset(CORE_RESET_CYCLES);
+        wait_cycles(8);
+      end
+      run_one_test(names[i]);
+    end
+  endtask
+
   // Each run stands in a fork of its own, so that the simulator builds it as a
   // separate routine and not as one very large one.
-  task automatic run_test();
-    case (test)
+  task automatic run_one_test(string name);
+    case (name)
       "workload": fork test_workload(); join
       "quarter": fork test_quarter(); join
       "idle": fork test_idle(); join
@@ -1668,7 +1701,8 @@
       "capacity": fork test_capacity(); join
       "bist", "bist_fault": fork test_bist(); join
       "random": fork test_random(); join
-      default: model.error($sformatf("unknown test %s", test));
+      "zero_length": fork test_zero_length(); join
+      default: model.error($sformatf("unknown test %s", name));
     endcase
   endtask
 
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
@@ -1165,3 +1185,439 @@
     while (saturate_left > 0) wait_cycles(1000);
     gen_mode = GEN_OFF;
   endtask
+
+  // Descriptors of length 0, which release 1.2 drops as invalid
+
+  localparam int ZERO_FLOW = 700;
+  localparam int UNWRITTEN_FLOW = 1001;
+  localparam int ZERO_GROUP = 20;
+  localparam int ZERO_PROBE_QUEUES [8] = '{30, 32, 38, 39, 41, 42, 43, 44};
+  localparam int ZERO_GROUP_QUEUES [4] = '{34, 35, 36, 40};
+  localparam int CAUSE_GRANT = 0;
+  localparam int CAUSE_PARITY = 1;
+  localparam int CAUSE_INVALID = 2;
+  localparam int CAUSE_UNUSABLE = 3;
+
+  // counters read before each case, and what the bench expects the case to add
+  bit [31:0] zero_before [8];
+  int        zero_want [4];
+  int        zero_grants;
+  int        zero_pointer;
+  int        zero_sequence [3];
+  int        zero_checked;
+
+  // Count one descriptor of a case by the cause that the bench expects
+  function automatic void zero_count(int cause);
+    zero_want[0]++;
+    if (cause == CAUSE_GRANT) zero_grants++;
+    else zero_want[cause]++;
+  endfunction
+
+  function automatic void zero_push(int flow, int length, int cause);
+    push_desc(flow, length);
+    zero_count(cause);
+  endfunction
+
+  function automatic void zero_push_bad(int flow, int length);
+    push_bad_parity(flow, length);
+    zero_count(CAUSE_PARITY);
+  endfunction
+
+  function automatic void zero_time(int edge_no, int flow, int length, int cause);
+    time_desc(edge_no, flow, length);
+    zero_count(cause);
+  endfunction
+
+  // Read the counters and start the grant log of a case
+  task automatic zero_start(string name);
+    quiesce();
+    zero_check_sequences(name);
+    for (int i = 0; i < 8; i++) ring_read(REG_ACCEPTED + 16'(i), zero_before[i]);
+    grant_log.delete();
+    zero_checked = 0;
+    for (int i = 0; i < 4; i++) zero_want[i] = 0;
+    zero_grants = 0;
+    $display("[%0d] length 0: %s", cycle, name);
+  endtask
+
+  // Check the counters that a case added against the bench's own count,
+  // unless it kept none, then the sequence numbers and every counter
+  // against the model
+  task automatic zero_finish(string name, bit counted = 1);
+    bit [31:0] after [8];
+    int added [8];
+    int granted;
+    quiesce();
+    for (int i = 0; i < 8; i++) begin
+      ring_read(REG_ACCEPTED + 16'(i), after[i]);
+      added[i] = int'(after[i] - zero_before[i]);
+    end
+    granted = added[CNT_GRANTS0] + added[CNT_GRANTS0 + 1] + added[CNT_GRANTS0 + 2];
+    if (counted) begin
+      if (added[0] != zero_want[0] || added[1] != zero_want[1] || added[2] != zero_want[2] || added[3] != zero_want[3] ||
+          granted != zero_grants || added[CNT_MALFORMED] != 0 || grant_log.size() != zero_grants) begin
+        model.error($sformatf("%s: accepted %0d, dropped %0d/%0d/%0d, %0d grants (%0d seen), expected %0d, %0d/%0d/%0d, %0d grants",
+                              name, added[0], added[1], added[2], added[3], granted, grant_log.size(),
+                              zero_want[0], zero_want[1], zero_want[2], zero_want[3], zero_grants));
+      end
+    end
+    zero_check_sequences(name);
+    for (int i = 0; i < 8; i++) ring_check(REG_ACCEPTED + 16'(i), COUNTER_NAMES[i]);
+    $display("[%0d] length 0: %s: accepted %0d, dropped %0d/%0d/%0d (parity/invalid/unusable), %0d grants",
+             cycle, name, added[0], added[1], added[2], added[3], granted);
+  endtask
+
+  // Grants on each channel carry consecutive sequence numbers
+  function automatic void zero_check_sequences(string name);
+    for (int i = zero_checked; i < grant_log.size(); i++) begin
+      int c;
+      c = grant_log[i].channel;
+      if (grant_log[i].data[31:25] != 7'(zero_sequence[c] + 1)) begin
+        model.error($sformatf("%s: channel %0d grant at edge %0d has sequence %0d after %0d", name, c,
+                              grant_log[i].edge_no, grant_log[i].data[31:25], zero_sequence[c]));
+      end
+      zero_sequence[c] = grant_log[i].data[31:25];
+    end
+    zero_checked = grant_log.size();
+  endfunction
+
+  function automatic string list_text(int_queue_t items);
+    string text;
+    text = "";
+    foreach (items[i]) text = {text, $sformatf("%0d", items[i])};
+    return text;
+  endfunction
+
+  // Channels of the grants of the zero-length group, in order
+  function automatic int_queue_t zero_group_channels();
+    int_queue_t channels;
+    foreach (grant_log[i]) begin
+      foreach (ZERO_GROUP_QUEUES[k]) begin
+        if (grant_log[i].data[21:14] == ZERO_GROUP_QUEUES[k]) channels.push_back(grant_log[i].channel);
+      end
+    end
+    return channels;
+  endfunction
+
+  // The group's grants take the channels that the rotating pointer gives,
+  // as if no descriptor of length 0 had been sent
+  function automatic void zero_expect_channels(string name, int count);
+    string want;
+    want = "";
+    for (int k = 0; k < count; k++) begin
+      want = {want, $sformatf("%0d", zero_pointer)};
+      zero_pointer = (zero_pointer + 1) % 3;
+    end
+    if (list_text(zero_group_channels()) != want) begin
+      model.error($sformatf("%s: group %0d granted on channels %s, expected %s", name, ZERO_GROUP, list_text(zero_group_channels()), want));
+    end else begin
+      $display("[%0d] %s: group %0d granted on channels %s", cycle, name, ZERO_GROUP, want);
+    end
+  endfunction
+
+  // Conformance bits of a queue's grants, in order, as a string of 0 and 1
+  function automatic void zero_expect_conformance(string name, int q, string want);
+    if (list_text(conformance_of(q)) != want) begin
+      model.error($sformatf("%s: queue %0d grants conforming %s, expected %s", name, q, list_text(conformance_of(q)), want));
+    end else begin
+      $display("[%0d] %s: queue %0d conforming %s", cycle, name, q, want);
+    end
+  endfunction
+
+  task automatic test_zero_length();
+    bit [31:0] cfg;
+    int x;
+    int a;
+    int w;
+    int sum;
+    int allowance;
+    int lengths [$];
+    int kept [$];
+    string want;
+    int_queue_t flows;
+    bit in_step;
+
+    plan.make_traffic(32, 4, 8);
+    zero_pointer = 0;
+    for (int c = 0; c < 3; c++) zero_sequence[c] = 127;
+    grant_log.delete();
+    zero_checked = 0;
+
+    // Give the probe group a total of 6,000 on profile 0, so a weight of 32 gives 12,000
+    for (int r = 16 * plan.probe_sub_band; r < 16 * plan.probe_sub_band + 16; r++) begin
+      for (int i = 0; i < 32; i++) plan.rows[0][r][4 * i +: 4] = i < 25 ? 4'd15 : 4'd0;
+      plan.row_sum[0][r] = 375;
+    end
+    cfg = queue_cfg(PROBE_GROUP, 3'b001, 6'b0, 32);
+    foreach (ZERO_PROBE_QUEUES[i]) begin
+      plan.cfg[ZERO_PROBE_QUEUES[i]] = cfg;
+      plan.special_queues.push_back(ZERO_PROBE_QUEUES[i]);
+    end
+
+    // The zero-length group reaches all three channels
+    for (int b = 0; b < 2; b++) begin
+      plan.mask[b][ZERO_GROUP] = 0;
+      for (int c = 0; c < 3; c++) plan.mask[b][ZERO_GROUP][8 * c + plan.sub_bands[c][0]] = 1;
+    end
+    plan.cfg[34] = queue_cfg(ZERO_GROUP, 3'b111, {2'd2, 2'd1, 2'd0}, 16);
+    plan.cfg[35] = queue_cfg(ZERO_GROUP, 3'b111, {2'd3, 2'd2, 2'd1}, 16);
+    plan.cfg[36] = queue_cfg(ZERO_GROUP, 3'b111, {2'd1, 2'd0, 2'd3}, 16);
+    plan.cfg[40] = queue_cfg(ZERO_GROUP, 3'b111, {2'd2, 2'd1, 2'd0}, 16);
+    foreach (ZERO_GROUP_QUEUES[i]) plan.special_queues.push_back(ZERO_GROUP_QUEUES[i]);
+
+    // Entries, the same in both banks unless a switch case needs them to differ
+    for (int b = 0; b < 2; b++) begin
+      plan.steer[b][ZERO_FLOW + 0] = steer_entry(1, PROBE_GROUP, 30, 3'b001, 0, 0, 0);
+      plan.steer[b][ZERO_FLOW + 1] = steer_entry(1, PROBE_GROUP, 32, 3'b001, 0, 0, 0);
+      plan.steer[b][ZERO_FLOW + 2] = steer_entry(0, PROBE_GROUP, 30, 3'b001, 0, 0, 0);
+      plan.steer[b][ZERO_FLOW + 3] = steer_entry(1, PROBE_GROUP, 30, 3'b001, 0, 0, 0) | 32'h0100_0000;
+      plan.steer[b][ZERO_FLOW + 4] = steer_entry(queues < 256, PROBE_GROUP, queues < 256 ? queues : 30, 3'b001, 0, 0, 0);
+      plan.steer[b][ZERO_FLOW + 5] = steer_entry(1, PROBE_GROUP, 30, 3'b000, 0, 0, 0);
+      plan.steer[b][ZERO_FLOW + 6] = steer_entry(1, PROBE_GROUP, 30, 3'b010, 0, 0, 0);
+      plan.steer[b][ZERO_FLOW + 7] = steer_entry(1, ZERO_GROUP, 34, 3'b111, 0, 1, 2);
+      plan.steer[b][ZERO_FLOW + 8] = steer_entry(1, ZERO_GROUP, 35, 3'b111, 1, 2, 3);
+      plan.steer[b][ZERO_FLOW + 9] = steer_entry(1, ZERO_GROUP, 36, 3'b111, 3, 0, 1);
+      plan.steer[b][ZERO_FLOW + 14] = steer_entry(1, PROBE_GROUP, 42, 3'b001, 0, 0, 0);
+      plan.steer[b][ZERO_FLOW + 15] = steer_entry(1, PROBE_GROUP, 43, 3'b001, 0, 0, 0);
+      plan.steer[b][ZERO_FLOW + 16] = steer_entry(1, PROBE_GROUP, 44, 3'b001, 0, 0, 0);
+      plan.steer[b][ZERO_FLOW + 17] = steer_entry(1, ZERO_GROUP, 34, 3'b000, 0, 1, 2);
+    end
+    plan.steer[1][ZERO_FLOW + 10] = steer_entry(1, PROBE_GROUP, 38, 3'b001, 0, 0, 0);
+    plan.steer[0][ZERO_FLOW + 10] = steer_entry(0, PROBE_GROUP, 38, 3'b001, 0, 0, 0);
+    plan.steer[1][ZERO_FLOW + 11] = steer_entry(1, PROBE_GROUP, 39, 3'b001, 0, 0, 0);
+    plan.steer[0][ZERO_FLOW + 11] = steer_entry(1, ZERO_GROUP, 40, 3'b111, 0, 1, 2);
+    for (int i = 0; i < 18; i++) begin
+      if (i != 12 && i != 13) plan.special_flows.push_back(ZERO_FLOW + i);
+    end
+
+    // Flow 712 is written later into bank 0 alone, and flow 1001 never
+    plan.steer[0][ZERO_FLOW + 12] = steer_entry(1, PROBE_GROUP, 41, 3'b001, 0, 0, 0);
+    plan.steer[0][ZERO_FLOW + 13] = steer_entry(0, PROBE_GROUP, 41, 3'b001, 0, 0, 0);
+    load_traffic();
+    allowance = plan.allowance(1, cfg, plan.shift);
+    if (allowance != 12000) model.error($sformatf("bench: zero-length probe queues get %0d, not 12,000", allowance));
+    for (int c = 0; c < 3; c++) begin
+      for (int p = 0; p < 4; p++) begin
+        if (plan.capacity(1, ZERO_GROUP, p, c) == 0) model.error($sformatf("bench: group %0d has no capacity on channel %0d", ZERO_GROUP, c));
+      end
+    end
+
+    // Alone, after an idle stretch, on a queue whose window flag is set
+    zero_start("alone");
+    wait_cycles(30);
+    zero_push(ZERO_FLOW + 0, 0, CAUSE_INVALID);
+    wait_cycles(30);
+    zero_finish("alone");
+
+    // Back to back, on valid, invalid and never written entries
+    zero_start("back to back");
+    for (int i = 0; i < 4; i++) zero_push(ZERO_FLOW + 0, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 7, 0, CAUSE_INVALID);
+    zero_push(UNWRITTEN_FLOW, 0, CAUSE_INVALID);
+    zero_push(UNWRITTEN_FLOW, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 2, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 16, 0, CAUSE_INVALID);
+    zero_finish("back to back");
+
+    // Each cause of a drop together with a length of 0, next to the same causes
+    // with a length, and the lengths of one bit each, which are granted
+    zero_start("drop causes");
+    zero_push_bad(ZERO_FLOW + 0, 0);
+    zero_push_bad(UNWRITTEN_FLOW, 0);
+    zero_push_bad(ZERO_FLOW + 2, 0);
+    zero_push_bad(ZERO_FLOW + 5, 0);
+    zero_push_bad(ZERO_FLOW + 0, 100);
+    zero_push(ZERO_FLOW + 2, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 2, 100, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 3, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 3, 100, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 4, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 4, 100, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 5, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 5, 100, CAUSE_UNUSABLE);
+    zero_push(ZERO_FLOW + 6, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 6, 100, CAUSE_UNUSABLE);
+    zero_push(ZERO_FLOW + 17, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 17, 100, CAUSE_UNUSABLE);
+    for (int i = 0; i < 14; i++) begin
+      zero_push(ZERO_FLOW + 0, 1 << i, CAUSE_GRANT);
+      zero_push(ZERO_FLOW + 0, 0, CAUSE_INVALID);
+    end
+    zero_finish("drop causes");
+
+    // The group's pointer moves only for granted descriptors
+    zero_start("rotating pointer");
+    zero_push(ZERO_FLOW + 7, 100, CAUSE_GRANT);
+    zero_push(ZERO_FLOW + 7, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 8, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 8, 200, CAUSE_GRANT);
+    zero_push(ZERO_FLOW + 9, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 17, 0, CAUSE_INVALID);
+    zero_push_bad(ZERO_FLOW + 9, 0);
+    zero_push(ZERO_FLOW + 17, 100, CAUSE_UNUSABLE);
+    zero_push(ZERO_FLOW + 9, 300, CAUSE_GRANT);
+    zero_push(ZERO_FLOW + 7, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 7, 400, CAUSE_GRANT);
+    zero_push(ZERO_FLOW + 8, 0, CAUSE_INVALID);
+    push_gap(3);
+    zero_push(ZERO_FLOW + 8, 500, CAUSE_GRANT);
+    zero_finish("rotating pointer");
+    zero_expect_channels("rotating pointer", 5);
+
+    // A busy queue at full rate, a length of 0 every few descriptors and
+    // other flows' drops among them. The window is fresh, so the grants
+    // conform until the count passes the allowance.
+    zero_start("busy queue");
+    sum = 0;
+    want = "";
+    for (int i = 0; i < 240; i++) begin
+      int length;
+      if (i % 16 == 5) begin
+        case ((i / 16) % 4)
+          0: zero_push(UNWRITTEN_FLOW, 0, CAUSE_INVALID);
+          1: zero_push(ZERO_FLOW + 7, 0, CAUSE_INVALID);
+          2: zero_push_bad(ZERO_FLOW + 16, 0);
+          default: zero_push(ZERO_FLOW + 15, 0, CAUSE_INVALID);
+        endcase
+        lengths.push_back(0);
+        continue;
+      end
+      length = (i % 4 == 1 || $urandom_range(99) < 15) ? 0 : $urandom_range(200, 1);
+      lengths.push_back(length);
+      if (length == 0) begin
+        zero_push(ZERO_FLOW + 16, 0, CAUSE_INVALID);
+      end else begin
+        zero_push(ZERO_FLOW + 16, length, CAUSE_GRANT);
+        kept.push_back(i);
+        sum += length;
+        want = {want, sum <= allowance ? "1" : "0"};
+      end
+    end
+    zero_finish("busy queue");
+    in_step = grant_log.size() == kept.size() && kept.size() > 0;
+    for (int k = 0; in_step && k < kept.size(); k++) begin
+      if (grant_log[k].edge_no - grant_log[0].edge_no != kept[k] - kept[0]) in_step = 0;
+    end
+    if (!in_step) model.error($sformatf("busy queue: %0d grants not in the cycles of their %0d descriptors", grant_log.size(), kept.size()));
+    else $display("[%0d] busy queue: %0d grants in the cycles of their descriptors, %0d drops between them", cycle, kept.size(), 240 - kept.size());
+    zero_expect_conformance("busy queue", 44, want);
+
+    // Around the sweep's write of queue 42 at edge W, with queue 43 in the
+    // same row. A grant at W-6 continues the old window and one at W-2
+    // starts the new one, whatever the descriptors of length 0 between.
+    push_desc(ZERO_FLOW + 14, 9000);
+    push_desc(ZERO_FLOW + 14, 9000);
+    zero_start("sweep write of the same queue");
+    x = cycle + 12;
+    time_beat(x, 1, header(OP_PROFILE, 0));
+    w = x + SWEEP_OFFSET + (42 | 1);
+    zero_time(w - 6, ZERO_FLOW + 14, 9000, CAUSE_GRANT);
+    zero_time(w - 5, ZERO_FLOW + 15, 0, CAUSE_INVALID);
+    zero_time(w - 4, ZERO_FLOW + 14, 0, CAUSE_INVALID);
+    zero_time(w - 3, ZERO_FLOW + 14, 0, CAUSE_INVALID);
+    zero_time(w - 2, ZERO_FLOW + 14, 9000, CAUSE_GRANT);
+    zero_time(w - 1, ZERO_FLOW + 14, 0, CAUSE_INVALID);
+    zero_time(w, ZERO_FLOW + 15, 0, CAUSE_INVALID);
+    zero_time(w + 1, ZERO_FLOW + 14, 2000, CAUSE_GRANT);
+    zero_time(w + 2, ZERO_FLOW + 14, 0, CAUSE_INVALID);
+    zero_time(w + 3, ZERO_FLOW + 14, 2000, CAUSE_GRANT);
+    wait_command(a);
+    if (a != x) model.error($sformatf("profile update accepted at edge %0d, not %0d", a, x));
+    wait_run_end();
+    zero_finish("sweep write of the same queue");
+    zero_expect_conformance("sweep write of the same queue", 42, "0110");
+
+    // Queue 30's flag is set by that sweep over a stale count above the
+    // allowance, and queue 32's is cleared by its first grant
+    zero_start("window flag set and clear");
+    zero_push(ZERO_FLOW + 0, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 0, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 1, 9000, CAUSE_GRANT);
+    zero_push(ZERO_FLOW + 0, 9000, CAUSE_GRANT);
+    zero_push(ZERO_FLOW + 1, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 0, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 1, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 1, 2000, CAUSE_GRANT);
+    zero_push(ZERO_FLOW + 0, 9000, CAUSE_GRANT);
+    zero_push(ZERO_FLOW + 1, 0, CAUSE_INVALID);
+    zero_push(ZERO_FLOW + 1, 2000, CAUSE_GRANT);
+    zero_finish("window flag set and clear");
+    zero_expect_conformance("window flag set", 30, "10");
+    zero_expect_conformance("window flag clear", 32, "110");
+
+    // Around edge A+1 of a switch from bank 1 to bank 0, where flow 710
+    // becomes invalid and flow 711 moves to the zero-length group
+    send_steer_row((ZERO_FLOW + 12) / 2);
+    send_arm();
+    wait_sources_empty(100);
+    zero_start("switch to bank 0");
+    x = cycle + 10;
+    time_beat(x, 1, header(OP_SWITCH, 0));
+    bench_bank = 0;
+    bench_armed = 0;
+    zero_time(x - 2, ZERO_FLOW + 10, 100, CAUSE_GRANT);
+    zero_time(x - 1, ZERO_FLOW + 10, 0, CAUSE_INVALID);
+    zero_time(x, ZERO_FLOW + 11, 0, CAUSE_INVALID);
+    zero_time(x + 1, ZERO_FLOW + 11, 0, CAUSE_INVALID);
+    zero_time(x + 2, ZERO_FLOW + 10, 0, CAUSE_INVALID);
+    zero_time(x + 3, ZERO_FLOW + 11, 100, CAUSE_GRANT);
+    zero_time(x + 4, ZERO_FLOW + 10, 100, CAUSE_INVALID);
+    zero_time(x + 5, ZERO_FLOW + 12, 0, CAUSE_INVALID);
+    zero_time(x + 6, ZERO_FLOW + 12, 100, CAUSE_GRANT);
+    wait_command(a);
+    if (a != x) model.error($sformatf("switch accepted at edge %0d, not %0d", a, x));
+    wait_run_end();
+    zero_finish("switch to bank 0");
+    zero_expect_channels("switch to bank 0", 1);
+
+    // Around edge A+1 of the switch back, where flow 712's entry was never written
+    send_arm();
+    wait_sources_empty(100);
+    zero_start("switch to bank 1");
+    x = cycle + 10;
+    time_beat(x, 1, header(OP_SWITCH, 0));
+    bench_bank = 1;
+    bench_armed = 0;
+    zero_time(x - 2, ZERO_FLOW + 12, 100, CAUSE_GRANT);
+    zero_time(x - 1, ZERO_FLOW + 12, 0, CAUSE_INVALID);
+    zero_time(x, ZERO_FLOW + 12, 100, CAUSE_GRANT);
+    zero_time(x + 1, ZERO_FLOW + 12, 0, CAUSE_INVALID);
+    zero_time(x + 2, ZERO_FLOW + 12, 0, CAUSE_INVALID);
+    zero_time(x + 3, ZERO_FLOW + 10, 0, CAUSE_INVALID);
+    zero_time(x + 4, ZERO_FLOW + 10, 100, CAUSE_GRANT);
+    zero_time(x + 5, ZERO_FLOW + 11, 0, CAUSE_INVALID);
+    zero_time(x + 6, ZERO_FLOW + 11, 100, CAUSE_GRANT);
+    zero_time(x + 7, UNWRITTEN_FLOW, 0, CAUSE_INVALID);
+    wait_command(a);
+    if (a != x) model.error($sformatf("switch accepted at edge %0d, not %0d", a, x));
+    wait_run_end();
+    zero_finish("switch to bank 1");
+
+    // Full load with random lengths on every flow that can be granted, drops
+    // of length 0 pushed in between, and a stretch of random back-pressure
+    zero_start("mid-traffic");
+    flows = plan.grantable_both();
+    for (int i = 0; i < 18; i++) begin
+      if (i != 12 && i != 13) flows.push_back(ZERO_FLOW + i);
+    end
+    use_flows(flows);
+    gen_mode = GEN_FULL;
+    for (int k = 0; k < 600; k++) begin
+      if (k == 200) begin
+        for (int c = 0; c < 3; c++) begin
+          ready_mode[c] = READY_RANDOM;
+          ready_percent[c] = 50 + 20 * c;
+        end
+      end
+      if (k == 400) for (int c = 0; c < 3; c++) ready_mode[c] = READY_ALWAYS;
+      case ($urandom_range(15))
+        0: push_desc(UNWRITTEN_FLOW, 0);
+        1: push_desc(ZERO_FLOW + 12, 0);
+        2: push_bad_parity(ZERO_FLOW + 16, 0);
+        default: ;
+      endcase
+      wait_cycles(1);
+    end
+    gen_mode = GEN_OFF;
+    zero_finish("mid-traffic", 0);
+  endtask
