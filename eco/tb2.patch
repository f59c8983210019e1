diff -ru a/tb/tb_jacamar_dsra.sv b/tb/tb_jacamar_dsra.sv
--- a/tb/tb_jacamar_dsra.sv
+++ b/tb/tb_jacamar_dsra.sv
@@ -138,6 +138,13 @@
   bit  core_in_reset;
   int  core_reset_edge;
   int  core_release_edge;
+  // A reset that the bench released at a falling clock edge, whose first
+  // ready edge it times, and the releases so timed
+  bit  core_release_timed;
+  int  core_release_checks;
+  int  ring_release_edge;
+  bit  ring_release_timed;
+  int  ring_release_checks;
   int  ready_low_edge;
   bit  check_desc_ready;
 
@@ -257,6 +264,22 @@
     end
     seen_desc_ready = desc_ready === 1'b1;
     seen_upd_ready = upd_ready === 1'b1;
+
+    // desc_ready and upd_ready rise at the third clk edge after rst_n rises
+    // (Jacamar-DSRA interface, section Descriptors)
+    if (rst_n !== 1'b1 || bist_mode !== 1'b0) core_release_timed = 0;
+    if (core_release_timed && cycle - core_release_edge < 3 && (seen_desc_ready || seen_upd_ready)) begin
+      model.error($sformatf("[%0d] desc_ready %b upd_ready %b after clk edge %0d from the rise of rst_n, before the third",
+                            cycle, seen_desc_ready, seen_upd_ready, cycle - core_release_edge));
+    end
+    if (core_release_timed && cycle - core_release_edge == 3) begin
+      if (!seen_desc_ready || !seen_upd_ready) begin
+        model.error($sformatf("[%0d] desc_ready %b upd_ready %b after the third clk edge from the rise of rst_n",
+                              cycle, seen_desc_ready, seen_upd_ready));
+      end
+      core_release_checks++;
+      core_release_timed = 0;
+    end
     for (int c = 0; c < 3; c++) begin
       seen_gnt_valid[c] = gnt_valid[c] === 1'b1;
       seen_gnt_data[c] = gnt_data_of(c);
@@ -399,6 +422,7 @@
   int  ring_reset_edge;
   bit  ring_out_random;
   bit  ring_out_hold;
+  real ring_phase_ns;
 
   bit        seen_ring_in_ready;
   bit        seen_ring_out_valid;
@@ -427,21 +451,47 @@
   int          ring_tag;
   int          ring_beats_sent;
   int          ring_resets;
+  int          ring_header_mark;
+  realtime     ring_beat_time;
 
   task automatic ring_engine();
     bit judged;
     bit in_reset;
     bit in_taken;
     bit out_taken;
+    bit edge_in_ready;
+    int edge_mark;
+    realtime edge_time;
     forever begin
       @(posedge ring_clk);
       ring_cycle++;
-      #(RING_PERIOD_NS / 4);
+
+      // Take ready as it stands at the edge, since a ring reset that falls
+      // after the last sample drops it before the edge. A header taken while
+      // the pin is low is lost to the reset in force.
+      edge_in_ready = ring_in_ready === 1'b1;
+      edge_mark = ring_rst_n === 1'b0 ? ring_resets - 1 : ring_resets;
+      edge_time = $realtime;
+
+      // ring_in_ready rises at the fourth ring_clk edge after ring_rst_n
+      // rises, so the first beat is taken at the fifth (Jacamar-DSRA
+      // interface, section Resets)
+      if (ring_rst_n !== 1'b1 || test_mode !== 1'b0) ring_release_timed = 0;
+      if (ring_release_timed && ring_cycle - ring_release_edge < 5 && edge_in_ready) begin
+        model.error($sformatf("ring_in_ready is 1 at ring_clk edge %0d from the rise of ring_rst_n, before the fifth",
+                              ring_cycle - ring_release_edge));
+      end
+      if (ring_release_timed && ring_cycle - ring_release_edge == 5) begin
+        if (!edge_in_ready) model.error("ring_in_ready is 0 at the fifth ring_clk edge from the rise of ring_rst_n");
+        ring_release_checks++;
+        ring_release_timed = 0;
+      end
+      #(ring_phase_ns);
       judged = ring_checks && !ring_in_reset;
       in_reset = ring_checks && ring_in_reset && ring_cycle > ring_reset_edge;
 
       // Resolve the transfers of the edge just passed
-      in_taken = ring_in_valid && seen_ring_in_ready;
+      in_taken = ring_in_valid && edge_in_ready;
       out_taken = seen_ring_out_valid && ring_out_ready;
       if (out_taken && judged) receive_ring_beat(seen_ring_out_first, seen_ring_out_data, seen_ring_out_unknown);
 
@@ -468,8 +518,10 @@
 
       // Drive the next beat
       if (ring_in_valid && in_taken) begin
+        if (ring_in_first) ring_header_mark = edge_mark;
         ring_in_valid = 0;
         ring_beats_sent++;
+        ring_beat_time = edge_time;
         void'(ring_tx.pop_front());
       end
       if (!ring_in_valid && ring_tx.size() > 0) begin
@@ -544,25 +596,32 @@
     return ring_posted;
   endfunction
 
-  // Send each frame and wait for the frame that comes back; a ring reset loses it
+  // Has a ring reset met a frame since its header entered the node
+  function automatic bit frame_cut(int header_index);
+    return ring_beats_sent > header_index && ring_resets != ring_header_mark;
+  endfunction
+
+  // Send each frame and wait for the frame that comes back. A ring reset
+  // loses it once its header is in the node. A frame still waiting at the
+  // input is sent when the reset ends.
   task automatic ring_master();
     ring_request_t request;
     ring_result_t result;
     int waited;
-    int resets;
+    int header_index;
     forever begin
       while (ring_requests.size() == 0) @(negedge ring_clk);
       request = ring_requests.pop_front();
-      resets = ring_resets;
+      header_index = ring_beats_sent + ring_tx.size();
       ring_push(1, request.header);
       ring_push(0, request.data);
       waited = 0;
-      while (ring_rx.size() == 0 && waited < RING_TIMEOUT && !(ring_resets != resets && !ring_in_reset)) begin
+      while (ring_rx.size() == 0 && waited < RING_TIMEOUT && !(frame_cut(header_index) && !ring_in_reset)) begin
         @(negedge ring_clk);
         waited++;
       end
       result.lost = ring_rx.size() == 0;
-      result.cut = result.lost && ring_resets != resets;
+      result.cut = result.lost && frame_cut(header_index);
       if (result.lost) begin
         result.frame.header = 0;
         result.frame.data = 0;
@@ -692,6 +751,11 @@
 
   task automatic core_reset_assert();
     @(negedge clk);
+    core_reset_fall();
+  endtask
+
+  // Drop rst_n where the clock stands, and tell the model
+  function automatic void core_reset_fall();
     rst_n = 0;
     core_in_reset = 1;
     core_reset_edge = cycle;
@@ -700,13 +764,14 @@
     bench_bank = 0;
     bench_armed = 0;
     for (int c = 0; c < 3; c++) grant_previous_edge[c] = -1000;
-  endtask
+  endfunction
 
   task automatic core_reset_release();
     @(negedge clk);
     rst_n = 1;
     core_in_reset = 0;
     core_release_edge = cycle;
+    core_release_timed = 1;
     ready_low_edge = gnt_ready != 3'b111 ? cycle : -1000;
   endtask
 
@@ -728,6 +793,8 @@
     @(negedge ring_clk);
     ring_rst_n = 1;
     ring_in_reset = 0;
+    ring_release_edge = ring_cycle;
+    ring_release_timed = 1;
   endtask
 
   task automatic ring_reset(int cycles);
@@ -737,6 +804,94 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Outputs while a reset pin is low
+
+  // Bits 0 to 4 belong to the core reset, 5 to 8 to the ring reset
+  localparam string HELD_NAMES [8] = '{"desc_ready", "upd_ready", "gnt0_valid", "gnt1_valid", "gnt2_valid",
+                                       "ring_in_ready", "ring_out_valid", "ring_out_first"};
+
+  // Falls checked, checks at later edges, and falls that found each output at 1
+  int reset_fall_checks;
+  int reset_edge_checks;
+  int reset_met [8];
+
+  function automatic logic [7:0] held_outputs();
+    return {ring_out_first, ring_out_valid, ring_in_ready, gnt_valid, upd_ready, desc_ready};
+  endfunction
+
+  // Report every output of a domain that is not 0
+  function automatic void expect_quiet(int first, int last, string pin, realtime fell);
+    logic [7:0] value;
+    value = held_outputs();
+    for (int i = first; i <= last; i++) begin
+      if (value[i] !== 1'b0) begin
+        model.error($sformatf("%s is %b at %0.3f ns, %0.3f ns after %s fell at %0.3f ns",
+                              HELD_NAMES[i], value[i], $realtime, $realtime - fell, pin, fell));
+      end
+    end
+  endfunction
+
+  function automatic void report_transfer(string what, string pin, realtime fell);
+    model.error($sformatf("%s transferred at the edge at %0.3f ns, %0.3f ns after %s fell at %0.3f ns",
+                          what, $realtime, $realtime - fell, pin, fell));
+  endfunction
+
+  // Check the core outputs right after rst_n falls and at every clk edge until it rises
+  task automatic core_reset_monitor();
+    realtime fell;
+    logic [7:0] previous;
+    forever begin
+      @(negedge rst_n);
+      fell = $realtime;
+      previous = held_outputs();
+      #(0.001);
+      if (!core_checks) continue;
+      for (int i = 0; i < 5; i++) if (previous[i] === 1'b1) reset_met[i]++;
+      expect_quiet(0, 4, "rst_n", fell);
+      reset_fall_checks++;
+      forever begin
+        @(posedge clk or posedge rst_n);
+        if (rst_n !== 1'b0) break;
+
+        // Judge the transfers from the values just before the edge
+        if (desc_valid && desc_ready === 1'b1) report_transfer("descriptor", "rst_n", fell);
+        if (upd_valid && upd_ready === 1'b1) report_transfer("update beat", "rst_n", fell);
+        for (int c = 0; c < 3; c++) begin
+          if (gnt_valid[c] === 1'b1 && gnt_ready[c]) report_transfer($sformatf("gnt%0d grant", c), "rst_n", fell);
+        end
+        #(0.001);
+        expect_quiet(0, 4, "rst_n", fell);
+        reset_edge_checks++;
+      end
+    end
+  endtask
+
+  // Check the ring outputs the same way
+  task automatic ring_reset_monitor();
+    realtime fell;
+    logic [7:0] previous;
+    forever begin
+      @(negedge ring_rst_n);
+      fell = $realtime;
+      previous = held_outputs();
+      #(0.001);
+      if (!ring_checks) continue;
+      for (int i = 5; i < 8; i++) if (previous[i] === 1'b1) reset_met[i]++;
+      expect_quiet(5, 7, "ring_rst_n", fell);
+      reset_fall_checks++;
+      forever begin
+        @(posedge ring_clk or posedge ring_rst_n);
+        if (ring_rst_n !== 1'b0) break;
+        if (ring_in_valid && ring_in_ready === 1'b1) report_transfer("ring_in beat", "ring_rst_n", fell);
+        if (ring_out_valid === 1'b1 && ring_out_ready) report_transfer("ring_out beat", "ring_rst_n", fell);
+        #(0.001);
+        expect_quiet(5, 7, "ring_rst_n", fell);
+        reset_edge_checks++;
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Waiting
 
   task automatic wait_cycles(int count);
@@ -1503,6 +1658,8 @@
     case (test)
       "errors": return 400000;
       "capacity": return 400000;
+      "reset_offsets": return 400000;
+      "resets,reset_offsets": return 520000;
       default: return 120000;
     endcase
   endfunction
@@ -1594,6 +1751,17 @@
     ring_tag = 0;
     ring_out_random = 0;
     ring_out_hold = 0;
+    ring_phase_ns = RING_PERIOD_NS / 4;
+    ring_header_mark = 0;
+    ring_beat_time = 0;
+    reset_fall_checks = 0;
+    reset_edge_checks = 0;
+    core_release_timed = 0;
+    core_release_checks = 0;
+    ring_release_edge = 0;
+    ring_release_timed = 0;
+    ring_release_checks = 0;
+    for (int i = 0; i < 8; i++) reset_met[i] = 0;
     ring_beats_sent = 0;
     ring_resets = 0;
     ring_posted = 0;
@@ -1634,6 +1802,15 @@
     finish_test();
   end
 
+  // The monitors start apart from the main fork, so that the random
+  // streams of the other processes stay as they were without them.
+  initial begin
+    fork
+      core_reset_monitor();
+      ring_reset_monitor();
+    join_none
+  end
+
   // Reset both domains together and learn the queue count
   task automatic start_up();
     bit [31:0] info;
@@ -1702,6 +1879,7 @@
       "bist", "bist_fault": fork test_bist(); join
       "random": fork test_random(); join
       "zero_length": fork test_zero_length(); join
+      "reset_offsets": fork test_reset_offsets(); join
       default: model.error($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ru a/tb/tb_jacamar_dsra_tests.svh b/tb/tb_jacamar_dsra_tests.svh
--- a/tb/tb_jacamar_dsra_tests.svh
+++ b/tb/tb_jacamar_dsra_tests.svh
@@ -979,6 +979,14 @@
     $display("[%0d] %0d reads answered with data, %0d with an error", cycle, with_data, with_error);
     if (with_data == 0 || with_error == 0) model.error("the core resets never met both outcomes of a ring read");
     ring_check(REG_INFO, "INFO");
+
+    // First ready edge after each reset that the bench released at a falling
+    // edge: this test releases rst_n 59 times and ring_rst_n 3 times so
+    $display("[%0d] first ready edge timed after %0d core and %0d ring resets", cycle, core_release_checks,
+             ring_release_checks);
+    if (core_release_checks < 59 || ring_release_checks < 3) begin
+      model.error($sformatf("only %0d core and %0d ring releases were timed", core_release_checks, ring_release_checks));
+    end
   endtask
 
   // Ring reads during core resets answer with data or with an error
@@ -1621,3 +1629,299 @@
     gen_mode = GEN_OFF;
     zero_finish("mid-traffic", 0);
   endtask
+
+  // Reset pins falling between clock edges
+
+  localparam int RESET_OFFSETS = 16;
+
+  // Offset j of a clock period, clear of both edges
+  function automatic real reset_offset(int j, real period);
+    return (j + 0.5) * period / RESET_OFFSETS;
+  endfunction
+
+  // Wait until the ring master and the node input have nothing in hand
+  task automatic wait_ring_quiet();
+    while (ring_served < ring_posted || ring_tx.size() > 0 || ring_in_valid) @(negedge ring_clk);
+    repeat (2) @(negedge ring_clk);
+  endtask
+
+  // Ring reset while a ready node is offered a header
+  task automatic reset_offsets_ring_input(bit [31:0] info);
+    int passed;
+    passed = 0;
+    $display("[%0d] ring_rst_n falling while a header is offered to a ready node", cycle);
+
+    // Present beats just after each edge, so that every offset finds the header offered
+    ring_phase_ns = 0.1;
+    for (int j = 0; j < RESET_OFFSETS; j++) begin
+      bit error_flag;
+      bit [31:0] value;
+      int sent;
+      real offset;
+      offset = reset_offset(j, RING_PERIOD_NS);
+      wait_ring_quiet();
+      fork
+        ring_access(0, REG_INFO, 0, error_flag, value);
+        begin
+          @(posedge ring_in_valid);
+          #(offset - ring_phase_ns);
+          if (!(ring_in_valid && ring_in_first && ring_in_ready === 1'b1)) begin
+            model.error($sformatf("bench: no header offered to a ready node %0.3f ns after the edge", offset));
+          end
+          sent = ring_beats_sent;
+          ring_reset(RING_RESET_CYCLES);
+          if (ring_beats_sent != sent) begin
+            model.error($sformatf("header offered at ring_rst_n falling %0.3f ns after the edge was taken during the reset", offset));
+          end
+        end
+      join
+      if (error_flag || value != info) begin
+        model.error($sformatf("INFO read offered at ring_rst_n falling %0.3f ns after the edge answered %b/%h",
+                              offset, error_flag, value));
+      end else begin
+        passed++;
+      end
+    end
+    ring_phase_ns = RING_PERIOD_NS / 4;
+    $display("[%0d] %0d of %0d reads offered at the fall were answered after the reset", cycle, passed, RESET_OFFSETS);
+  endtask
+
+  // Ring reset while a forwarded frame's header waits at the output
+  task automatic reset_offsets_ring_output();
+    bit [31:0] header;
+    ring_frame_t reply;
+    bit lost;
+    int cut;
+    $display("[%0d] ring_rst_n falling while a forwarded header waits at the output", cycle);
+
+    // A request for the node two hops on, which this node forwards
+    header = {16'h0001, 5'd3, 3'b000, 8'd2};
+    cut = 0;
+    for (int j = 0; j < RESET_OFFSETS; j++) begin
+      real offset;
+      offset = reset_offset(j, RING_PERIOD_NS);
+      wait_ring_quiet();
+      ring_out_hold = 1;
+      fork
+        ring_frame(header, 32'hf0_0000 + j, reply, lost);
+        begin
+          wait (ring_out_valid === 1'b1);
+          @(posedge ring_clk);
+          #(offset);
+          if (!(ring_out_valid === 1'b1 && ring_out_first === 1'b1)) begin
+            model.error($sformatf("bench: no header waiting at the output %0.3f ns after the edge", offset));
+          end
+          ring_reset(RING_RESET_CYCLES);
+          ring_out_hold = 0;
+        end
+      join
+      if (!lost) begin
+        model.error($sformatf("forwarded frame met by ring_rst_n %0.3f ns after the edge came out as %h/%h",
+                              offset, reply.header, reply.data));
+      end else begin
+        cut++;
+      end
+    end
+    $display("[%0d] %0d of %0d forwarded frames lost to the reset", cycle, cut, RESET_OFFSETS);
+
+    // Forward one frame normally after the resets
+    ring_frame(header, 32'hf0_00ff, reply, lost);
+    if (lost || reply.header != {header[31:8], header[7:0] - 8'd1} || reply.data != 32'hf0_00ff) begin
+      model.error($sformatf("forwarded frame after the resets came out as %h/%h (lost %0d)", reply.header, reply.data, lost));
+    end
+  endtask
+
+  // Ring write to MALFORMED with ring_rst_n falling in the three ring cycles
+  // after its data beat. The write is lost in the first, takes effect in the
+  // third, and may do either in the second.
+  task automatic reset_offsets_ring_write();
+    bit [31:0] current;
+    int lost_count [3];
+    int effect_count [3];
+    $display("[%0d] ring_rst_n falling 0 to 3 ring cycles after a write's data beat", cycle);
+    for (int w = 0; w < 3; w++) begin
+      lost_count[w] = 0;
+      effect_count[w] = 0;
+    end
+    ring_read(REG_MALFORMED, current);
+
+    for (int j = 0; j < 3 * RESET_OFFSETS; j++) begin
+      bit [31:0] value;
+      bit [31:0] answer;
+      bit [31:0] readback;
+      bit error_flag;
+      real delay;
+      realtime data_edge;
+      int window;
+      string outcome;
+      window = j / RESET_OFFSETS;
+      delay = reset_offset(j, RING_PERIOD_NS);
+      value = $urandom;
+      if (value == current) value = ~value;
+      wait_ring_quiet();
+
+      // Time the fall from the data beat's edge, one edge after the header's
+      fork
+        ring_access(1, REG_MALFORMED, value, error_flag, answer);
+        begin
+          ring_tx_wait_header();
+          data_edge = $realtime + RING_PERIOD_NS / 2;
+          #(RING_PERIOD_NS / 2 + delay);
+          ring_reset(RING_RESET_CYCLES);
+          if (ring_beat_time < data_edge - 0.001 || ring_beat_time > data_edge + 0.001) begin
+            model.error($sformatf("bench: data beat taken at %0.3f ns, not at %0.3f ns", ring_beat_time, data_edge));
+          end
+        end
+      join
+
+      // Read the register back and keep the model in step
+      ring_read(REG_MALFORMED, readback);
+      if (readback == value) begin
+        outcome = "took effect";
+        effect_count[window]++;
+        if (error_flag) model.register_write(cycle, REG_MALFORMED, value, cycle);
+      end else if (readback == current && error_flag) begin
+        outcome = "was lost";
+        lost_count[window]++;
+      end else begin
+        outcome = "failed";
+        model.error($sformatf("MALFORMED reads %h after a write of %h cut %0.3f ns after its data beat, which held %h (answer lost %0d)",
+                              readback, value, delay, current, error_flag));
+        model.register_write(cycle, REG_MALFORMED, readback, cycle);
+      end
+      if (window == 0 && readback == value) begin
+        model.error($sformatf("write of %h took effect although ring_rst_n fell %0.3f ns after its data beat", value, delay));
+      end
+      if (window == 2 && readback != value) begin
+        model.error($sformatf("write of %h was lost although ring_rst_n fell %0.3f ns after its data beat", value, delay));
+      end
+      if (window == 1) $display("[%0d] ring_rst_n %0.3f ns after the data beat: the write %s", cycle, delay, outcome);
+      current = readback;
+    end
+
+    for (int w = 0; w < 3; w++) begin
+      $display("[%0d] falls %0d to %0d ns after the data beat: %0d writes lost, %0d took effect",
+               cycle, 10 * w, 10 * w + 10, lost_count[w], effect_count[w]);
+    end
+    ring_check(REG_MALFORMED, "MALFORMED");
+  endtask
+
+  // Core reset with grants waiting on held channels, or in full traffic
+  task automatic reset_offsets_core(bit flowing);
+    if (flowing) $display("[%0d] rst_n falling in full traffic", cycle);
+    else $display("[%0d] rst_n falling while grants wait on held channels", cycle);
+    for (int j = 0; j < RESET_OFFSETS; j++) begin
+      real offset;
+      offset = reset_offset(j, period_ns);
+      load_traffic();
+      use_flows(plan.grantable_both());
+
+      // Fill the grant queues, or run grants and descriptors every cycle
+      if (flowing) begin
+        gen_mode = GEN_FULL;
+        wait_cycles(40);
+      end else begin
+        int waited;
+        for (int c = 0; c < 3; c++) ready_mode[c] = READY_LOW;
+        for (int i = 0; i < 60; i++) push_desc(random_flow(), random_length());
+        waited = 0;
+        while (gnt_valid !== 3'b111 && waited < 200) begin
+          @(negedge clk);
+          waited++;
+        end
+      end
+
+      // Drop the pin between two edges, with the sources stopped
+      @(posedge clk);
+      #(offset);
+      if (flowing ? desc_ready !== 1'b1 : gnt_valid === 3'b000) begin
+        model.error($sformatf("bench: nothing offered at rst_n falling %0.3f ns after the edge", offset));
+      end
+      $display("[%0d] rst_n falls %0.3f ns after the edge, gnt_valid %b, desc_ready %b, upd_ready %b",
+               cycle, offset, gnt_valid, desc_ready, upd_ready);
+      core_reset_fall();
+      gen_mode = GEN_OFF;
+      desc_queue.delete();
+      desc_valid = 0;
+      for (int c = 0; c < 3; c++) ready_mode[c] = READY_ALWAYS;
+      repeat (CORE_RESET_CYCLES) @(negedge clk);
+      core_reset_release();
+      wait_cycles(8);
+      check_counters();
+    end
+  endtask
+
+  // Both pins falling at once, with descriptors and grants flowing and the
+  // ring node idle and ready. Each fall comes j core cycles and offset j
+  // after a clk edge, so that it also meets the ring clock at several phases.
+  task automatic reset_offsets_both();
+    $display("[%0d] rst_n and ring_rst_n falling together in full traffic", cycle);
+    for (int j = 0; j < RESET_OFFSETS; j++) begin
+      real offset;
+      offset = reset_offset(j, period_ns);
+      load_traffic();
+      use_flows(plan.grantable_both());
+      gen_mode = GEN_FULL;
+      wait_cycles(40 + j);
+      @(posedge clk);
+      #(offset);
+      if (desc_ready !== 1'b1 || ring_in_ready !== 1'b1) begin
+        model.error($sformatf("bench: desc_ready %b ring_in_ready %b at both pins falling %0.3f ns after the edge",
+                              desc_ready, ring_in_ready, offset));
+      end
+      $display("[%0d] both pins fall %0.3f ns after the edge, gnt_valid %b, desc_ready %b, ring_in_ready %b",
+               cycle, offset, gnt_valid, desc_ready, ring_in_ready);
+      core_reset_fall();
+      ring_reset_assert();
+      gen_mode = GEN_OFF;
+      desc_queue.delete();
+      desc_valid = 0;
+      fork
+        begin
+          repeat (CORE_RESET_CYCLES) @(negedge clk);
+          core_reset_release();
+        end
+        begin
+          repeat (RING_RESET_CYCLES) @(negedge ring_clk);
+          ring_reset_release();
+        end
+      join
+      wait_cycles(8);
+      check_counters();
+    end
+  endtask
+
+  task automatic test_reset_offsets();
+    bit [31:0] info;
+    bit [31:0] care;
+    int falls;
+    int edges;
+    int met [8];
+    int least [8];
+    bit too_few;
+
+    plan.make_traffic(48, 6, 12);
+    model.flush();
+    model.register_read(REG_INFO, info, care);
+    falls = reset_fall_checks;
+    edges = reset_edge_checks;
+    met = reset_met;
+
+    reset_offsets_ring_input(info);
+    reset_offsets_ring_output();
+    reset_offsets_ring_write();
+    reset_offsets_core(0);
+    reset_offsets_core(1);
+    reset_offsets_both();
+
+    // Require each output to have been found at 1 by enough falls
+    least = '{RESET_OFFSETS, 2 * RESET_OFFSETS, RESET_OFFSETS / 2, RESET_OFFSETS / 2, RESET_OFFSETS / 2,
+              RESET_OFFSETS, RESET_OFFSETS, RESET_OFFSETS};
+    too_few = 0;
+    $display("[%0d] %0d falls and %0d later edges checked", cycle, reset_fall_checks - falls, reset_edge_checks - edges);
+    for (int i = 0; i < 8; i++) begin
+      $display("[%0d] %s was 1 at %0d falls, at least %0d wanted", cycle, HELD_NAMES[i], reset_met[i] - met[i], least[i]);
+      if (reset_met[i] - met[i] < least[i]) too_few = 1;
+    end
+    if (too_few || reset_fall_checks - falls < 7 * RESET_OFFSETS) model.error("reset offsets: too few falls met a raised output");
+  endtask
