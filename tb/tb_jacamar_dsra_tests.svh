// Jacamar-DSRA testbench runs

  // Full load through a switch, its recalculation and sweep
  task automatic test_workload();
    int a;
    int w;
    int start_edge;
    int end_edge;
    real start_ns;
    real end_ns;

    plan.make_traffic(96, 8, 24);
    load_traffic();
    use_flows(plan.grantable_both());
    send_arm();
    wait_sources_empty(1000);

    $display("[%0d] full load from %0d flows", cycle, gen_flows.size());
    gen_mode = GEN_FULL;
    wait_cycles(40);
    window_count = 0;
    window_open = 1;
    start_edge = cycle;
    start_ns = $realtime;
    wait_cycles(30);
    send_switch();
    wait_command(a);
    $display("[%0d] switch accepted at edge %0d", cycle, a);
    arm_last_queue_probe(a);
    wait_until_edge(a + SWEEP_OFFSET + queues + 8);
    window_open = 0;
    end_edge = cycle;
    end_ns = $realtime;
    gen_mode = GEN_OFF;
    quiesce();

    w = last_queue_window_edge();
    if (w < 0) model.error("the last queue never started a new window");
    $display("FIGURE desc_per_cycle %0.3f", real'(window_count) / real'(end_edge - start_edge));
    $display("FIGURE recalc_sweep_cycles %0d", w - a);
    $display("FIGURE queues %0d", queues);
    $display("FIGURE grant_latency_cycles %0d", model.worst_latency);
    $display("FIGURE full_load_start_ns %0.1f", start_ns);
    $display("FIGURE full_load_end_ns %0.1f", end_ns);
    if (window_count != end_edge - start_edge) begin
      model.error($sformatf("%0d descriptors in %0d cycles of full load", window_count, end_edge - start_edge));
    end
    if (w >= 0 && w - a != SWEEP_OFFSET + queues - 1) begin
      model.error($sformatf("last allowance written %0d cycles after the switch, not %0d", w - a, SWEEP_OFFSET + queues - 1));
    end
  endtask

  // One descriptor in four, and single descriptors after idle gaps
  task automatic test_quarter();
    real start_ns;
    plan.make_traffic(64, 8, 16);
    load_traffic();
    use_flows(plan.grantable_flows(1));

    $display("[%0d] single descriptors after gaps of 1 to 20 cycles", cycle);
    for (int gap = 1; gap <= 20; gap++) begin
      push_desc(random_flow(), random_length());
      push_gap(gap);
    end
    push_desc(random_flow(), random_length());
    quiesce();
    if (model.counter[CNT_DROP_PARITY] + model.counter[CNT_DROP_INVALID] + model.counter[CNT_DROP_UNUSABLE] != 0) begin
      model.error("a descriptor after an idle gap was not granted");
    end

    $display("[%0d] quarter load", cycle);
    gen_mode = GEN_QUARTER;
    wait_cycles(20);
    start_ns = $realtime;
    wait_cycles(1200);
    $display("FIGURE quarter_load_start_ns %0.1f", start_ns);
    $display("FIGURE quarter_load_end_ns %0.1f", $realtime);
    gen_mode = GEN_OFF;
  endtask

  // Nothing to do, ring quiet
  task automatic test_idle();
    real start_ns;
    wait_cycles(100);
    start_ns = $realtime;
    $display("[%0d] idle", cycle);
    wait_cycles(2400);
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    for (int c = 0; c < 3; c++) begin
      if (grants_seen[c] != 0) model.error($sformatf("channel %0d gave %0d grants while idle", c, grants_seen[c]));
    end
    ring_check(REG_STATUS, "STATUS");
  endtask

  // One flow on one channel at full rate, then random back-pressure
  task automatic test_backpressure();
    plan.make_traffic(64, 8, 16);
    load_traffic();

    $display("[%0d] one flow on channel 0 at full rate", cycle);
    grant_log.delete();
    for (int i = 0; i < 200; i++) push_desc(SINGLE_FLOW, random_length());
    quiesce();
    if (grant_log.size() != 200 || grant_log[199].edge_no - grant_log[0].edge_no != 199) begin
      model.error($sformatf("%0d grants on channel 0 over %0d cycles, not 200 in a row", grant_log.size(),
                            grant_log[grant_log.size() - 1].edge_no - grant_log[0].edge_no + 1));
    end else begin
      $display("[%0d] 200 grants in 200 consecutive cycles, worst latency %0d", cycle, model.worst_latency);
    end

    $display("[%0d] random ready on three channels", cycle);
    use_flows(plan.traffic_flows);
    gen_mode = GEN_FULL;
    for (int phase = 0; phase < 6; phase++) begin
      for (int c = 0; c < 3; c++) begin
        ready_mode[c] = READY_RANDOM;
        ready_percent[c] = 10 + $urandom_range(85);
      end
      if (phase == 3) begin
        int held;
        held = $urandom_range(2);
        ready_mode[held] = READY_LOW;
        $display("[%0d] channel %0d held", cycle, held);
      end
      $display("[%0d] ready %0d%% %0d%% %0d%%", cycle, ready_percent[0], ready_percent[1], ready_percent[2]);
      wait_cycles(400);
    end
    gen_mode = GEN_OFF;
    for (int c = 0; c < 3; c++) ready_mode[c] = READY_RANDOM;
    wait_sources_empty(2000);
    for (int c = 0; c < 3; c++) ready_mode[c] = READY_ALWAYS;
  endtask

  // Sweep writes landing next to back-to-back descriptors
  task automatic test_windows();
    int x;
    int a;
    int w;
    int flows [$];
    bit [31:0] cfg;

    plan.make_traffic(32, 4, 8);

    // Give the probe group a total of 6,000 on profile 0, so a weight of 32 gives 12,000
    for (int r = 16 * plan.probe_sub_band; r < 16 * plan.probe_sub_band + 16; r++) begin
      for (int i = 0; i < 32; i++) plan.rows[0][r][4 * i +: 4] = i < 25 ? 4'd15 : 4'd0;
      plan.row_sum[0][r] = 375;
    end
    cfg = queue_cfg(PROBE_GROUP, 3'b001, 6'b0, 32);
    foreach (WINDOW_QUEUES[i]) begin
      plan.cfg[WINDOW_QUEUES[i]] = cfg;
      plan.special_queues.push_back(WINDOW_QUEUES[i]);
      for (int b = 0; b < 2; b++) begin
        plan.steer[b][WINDOW_FLOW + i] = steer_entry(1, PROBE_GROUP, WINDOW_QUEUES[i], 3'b001, 0, 0, 0);
      end
      plan.special_flows.push_back(WINDOW_FLOW + i);
    end

    // Entries that name queue 70 but are dropped
    for (int b = 0; b < 2; b++) begin
      plan.steer[b][WINDOW_FLOW + 8] = steer_entry(1, PROBE_GROUP, 70, 3'b010, 0, 0, 0);
      plan.steer[b][WINDOW_FLOW + 9] = steer_entry(0, PROBE_GROUP, 70, 3'b001, 0, 0, 0);
    end
    plan.special_flows.push_back(WINDOW_FLOW + 8);
    plan.special_flows.push_back(WINDOW_FLOW + 9);
    load_traffic();
    if (plan.allowance(1, cfg, plan.shift) != 12000) begin
      model.error($sformatf("bench: window queues get %0d, not 12,000", plan.allowance(1, cfg, plan.shift)));
    end

    // Charge the queues past their allowance
    for (int i = 0; i < 4; i++) begin
      push_desc(WINDOW_FLOW + i, 9000);
      push_desc(WINDOW_FLOW + i, 9000);
    end
    push_desc(WINDOW_FLOW + 6, 9000);
    push_desc(WINDOW_FLOW + 6, 9000);
    quiesce();

    // Time a profile update and the descriptors around each queue's sweep write
    x = cycle + 12;
    time_beat(x, 1, header(OP_PROFILE, 0));
    w = x + SWEEP_OFFSET + (20 | 1);
    time_desc(w - 2, WINDOW_FLOW + 0, 9000);
    time_desc(w - 1, WINDOW_FLOW + 0, 9000);
    w = x + SWEEP_OFFSET + (40 | 1);
    time_desc(w - 3, WINDOW_FLOW + 1, 9000);
    time_desc(w - 2, WINDOW_FLOW + 1, 9000);
    w = x + SWEEP_OFFSET + (60 | 1);
    time_desc(w - 4, WINDOW_FLOW + 2, 9000);
    time_desc(w - 3, WINDOW_FLOW + 2, 9000);

    // Queues 50 and 51 share a row, alternate across its write
    w = x + SWEEP_OFFSET + (50 | 1);
    for (int e = w - 8; e <= w + 5; e++) time_desc(e, WINDOW_FLOW + 4 + (e % 2), 3000);

    // Descriptors dropped after the write of queue 70 leave its window alone
    w = x + SWEEP_OFFSET + (70 | 1);
    time_desc(w + 1, WINDOW_FLOW + 8, 5000);
    time_desc(w + 2, WINDOW_FLOW + 9, 5000);
    desc_timed[w + 3] = descriptor(WINDOW_FLOW + 6, 5000, 1);
    time_desc(w + 5, WINDOW_FLOW + 6, 9000);
    time_desc(w + 6, WINDOW_FLOW + 6, 9000);

    grant_log.delete();
    wait_command(a);
    if (a != x) model.error($sformatf("profile update accepted at edge %0d, not %0d", a, x));
    $display("[%0d] profile update at edge %0d, descriptors timed around the sweep", cycle, a);
    wait_run_end();
    quiesce();

    // Check the outcomes of the three landings and of the drops
    expect_conformance(20, 1, 0, "sweep write at D+2");
    expect_conformance(40, 1, 0, "sweep write at D+3");
    expect_conformance(60, 0, 1, "sweep write at D+4");
    expect_conformance(70, 1, 0, "drops after the sweep write");
  endtask

  // Switches under load, with timer sweeps, commands and bit-loading streams
  task automatic test_switch();
    int a;
    int a2;
    int x;
    int next_start;
    int capacity_groups [$];

    plan.make_traffic(64, 8, 16);
    capacity_groups = '{0, 1, 2, PROBE_GROUP};

    // Group 3 moves from channel 0 to channels 1 and 2, group 4 gets its first sub-band
    plan.mask[1][3] = 0;
    plan.mask[0][3] = 0;
    plan.mask[1][4] = 0;
    plan.mask[0][4] = 0;
    for (int i = 0; i < 2; i++) plan.mask[1][3][plan.sub_bands[0][i]] = 1;
    for (int i = 0; i < 2; i++) plan.mask[0][3][8 + plan.sub_bands[1][i]] = 1;
    for (int i = 0; i < 2; i++) plan.mask[0][3][16 + plan.sub_bands[2][i]] = 1;
    plan.mask[0][4][plan.sub_bands[0][1]] = 1;
    for (int i = 0; i < 8; i++) begin
      for (int b = 0; b < 2; b++) begin
        plan.steer[b][MOVE_FLOW + i] = steer_entry(1, i < 6 ? 3 : 4, MOVE_QUEUE + i, 3'b111, 2'(i), 2'(i + 1), 2'(i + 2));
      end
      plan.special_flows.push_back(MOVE_FLOW + i);
    end

    // Flows whose queue and group differ between the banks
    for (int i = 0; i < 2; i++) begin
      plan.steer[1][SWAP_FLOW + i] = steer_entry(1, PROBE_GROUP, SWAP_QUEUE + i, 3'b001, 0, 0, 0);
      plan.steer[0][SWAP_FLOW + i] = steer_entry(1, 3, SWAP_QUEUE + 2 + i, 3'b110, 0, 1, 2);
      plan.special_flows.push_back(SWAP_FLOW + i);
    end
    load_traffic();

    // Move group 3 at full load
    use_flows(plan.grantable_both());
    for (int i = 0; i < 6; i++) gen_flows.push_back(MOVE_FLOW + i);
    send_arm();
    wait_sources_empty(100);
    gen_mode = GEN_FULL;
    wait_cycles(60);
    grant_log.delete();
    send_switch();
    wait_command(a);
    $display("[%0d] group 3 moves off channel 0 at edge %0d", cycle, a);
    for (int i = 6; i < 8; i++) gen_flows.push_back(MOVE_FLOW + i);
    arm_last_queue_probe(a);
    wait_run_end();
    wait_cycles(20);
    check_last_queue(a, "switch under load");
    gen_mode = GEN_OFF;
    quiesce();
    foreach (grant_log[i]) begin
      if (grant_log[i].channel == 0 && grant_log[i].edge_no >= a + 7 &&
          grant_log[i].data[21:14] >= MOVE_QUEUE && grant_log[i].data[21:14] < MOVE_QUEUE + 6) begin
        model.error($sformatf("group 3 granted on channel 0 at edge %0d, after the switch at %0d", grant_log[i].edge_no, a));
      end
    end
    if (model.counter[CNT_DROP_UNUSABLE] != 0) model.error("descriptors dropped as unusable across the move");

    // Atomic swap for descriptors at A and A+1
    $display("[%0d] descriptors at A-1 to A+2 of a switch", cycle);
    send_arm();
    wait_sources_empty(100);
    x = cycle + 10;
    time_beat(x, 1, header(OP_SWITCH, 0));
    bench_bank = !bench_bank;
    bench_armed = 0;
    for (int e = x - 2; e <= x + 3; e++) time_desc(e, SWAP_FLOW + (e % 2), 100 + e - x);
    wait_command(a);
    wait_run_end();
    quiesce();

    // Timer sweeps, commands that meet them, then a switch two cycles into one
    $display("[%0d] timer sweeps", cycle);
    run_timer(320, 2);
    timer_collisions();
    model.flush();
    next_start = model.next_timer_start();
    $display("[%0d] next timer sweep due at edge %0d", cycle, next_start);
    if (next_start < cycle + 4) begin
      model.error($sformatf("[%0d] no timer sweep due to meet with a switch", cycle));
      finish_test();
    end
    send_arm();
    bench_armed = 0;
    bench_bank = !bench_bank;
    time_beat(next_start + 2, 1, header(OP_SWITCH, 0));
    wait_command(a);
    $display("[%0d] switch at edge %0d, two cycles into the timer sweep of edge %0d", cycle, a, next_start);
    ring_write(REG_TIMER, 0);
    gen_mode = GEN_OFF;
    wait_sources_empty(100);
    use_flows(plan.grantable_flows(bench_bank));
    gen_mode = GEN_FULL;
    arm_last_queue_probe(a);
    wait_run_end();
    wait_cycles(20);
    check_last_queue(a, "switch during a timer sweep");

    // Offer a switch ten cycles after a profile update, to wait for its run
    send_profile_update();
    wait_command(a);
    wait_until_edge(a + 10);
    send_arm();
    send_switch();
    wait_command(a2);
    $display("[%0d] profile update at edge %0d, switch offered at %0d and accepted at %0d", cycle, a, a + 10, a2);
    if (a2 > a + SWEEP_OFFSET + queues + 3) model.error($sformatf("switch accepted %0d cycles after the profile update", a2 - a));
    gen_mode = GEN_OFF;
    wait_sources_empty(100);
    use_flows(plan.grantable_flows(bench_bank));
    gen_mode = GEN_FULL;
    arm_last_queue_probe(a2);
    wait_run_end();
    wait_cycles(20);
    check_last_queue(a2, "switch held behind a profile update");

    // Stream bit-loading rows around a recalculation
    $display("[%0d] bit-loading rows streamed through a profile update", cycle);
    for (int i = 0; i < 48; i++) begin
      int c;
      int r;
      c = $urandom_range(2);
      r = 16 * plan.sub_bands[c][1] + $urandom_range(15);
      plan.random_row(2 * c, r, 15);
      send_row(2 * c, r);
      if (i == 20) send_profile_update();
    end
    wait_command(a);
    wait_run_end();
    wait_updates_sent(2000);
    gen_mode = GEN_OFF;
    quiesce();
    check_capacities(capacity_groups);
    send_profile_update();
    wait_command(a);
    wait_run_end();
    quiesce();
    check_capacities(capacity_groups);

    // A steady stream of updates and commands
    $display("[%0d] commands back to back", cycle);
    use_flows(plan.traffic_flows);
    gen_mode = GEN_FULL;
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < 8; g++) begin
        if (g == 3 || g == 4) continue;
        plan.mask[!bench_bank][g] = plan.random_mask();
        send_mask(g);
      end
      send_flows(plan.traffic_flows);
      send_arm();
      if (k % 2 == 0) send_switch();
      else send_profile_update();
      wait_command(a);
      arm_last_queue_probe(a);
      wait_until_edge(a + SWEEP_OFFSET + queues + 2);
      wait_cycles(20);
      if (k % 2 == 0) check_last_queue(a, "switch in a stream");
      else check_last_queue(a, "profile update in a stream");
    end
    gen_mode = GEN_OFF;
    wait_run_end();
  endtask

  // Capacities and allowances against the model
  task automatic test_capacity();
    int a;
    bit [31:0] value;
    int flows [$];

    // Groups 10, 11 and 12 use every sub-band of one, two and three channels at 12 bits
    for (int g = 0; g < GROUPS; g++) begin
      plan.mask[0][g] = 0;
      plan.mask[1][g] = 0;
    end
    plan.mask[1][10] = 24'h0000ff;
    plan.mask[1][11] = 24'h00ffff;
    plan.mask[1][12] = 24'hffffff;
    plan.mask[1][13] = 24'h010101;
    for (int c = 0; c < 3; c++) begin
      for (int r = 0; r < 128; r++) plan.fixed_row(2 * c, r, 12);
      for (int p = 1; p < 4; p++) begin
        for (int r = 0; r < 16; r++) plan.random_row(2 * c + p / 2, 128 * (p % 2) + r, 15);
      end
    end

    // Queues, flows and their profiles per channel
    plan.cfg[CAP_QUEUE + 0] = queue_cfg(10, 3'b001, 6'b000000, 1);
    plan.cfg[CAP_QUEUE + 1] = queue_cfg(11, 3'b011, 6'b000000, 1);
    plan.cfg[CAP_QUEUE + 2] = queue_cfg(12, 3'b111, 6'b000000, 1);
    plan.cfg[CAP_QUEUE + 3] = queue_cfg(12, 3'b111, 6'b000000, 200);
    plan.cfg[CAP_QUEUE + 4] = queue_cfg(13, 3'b111, {2'd2, 2'd3, 2'd1}, 1);
    plan.cfg[CAP_QUEUE + 5] = queue_cfg(13, 3'b101, {2'd3, 2'd0, 2'd2}, 7);
    for (int i = 0; i < 6; i++) begin
      int g;
      g = plan.cfg[CAP_QUEUE + i][4:0];
      plan.steer[0][CAP_FLOW + i] = steer_entry(1, g, CAP_QUEUE + i, 3'b001, 0, 0, 0);
      plan.steer[1][CAP_FLOW + i] = plan.steer[0][CAP_FLOW + i];
      flows.push_back(CAP_FLOW + i);
    end

    $display("[%0d] loading groups on one, two and three channels at 12 bits", cycle);
    fork
      begin
        write_shift(0);
        for (int i = 0; i < 6; i++) write_cfg(CAP_QUEUE + i, plan.cfg[CAP_QUEUE + i]);
      end
      begin
        send_flows(flows);
        for (int g = 10; g < 14; g++) send_mask(g);
        for (int c = 0; c < 3; c++) begin
          for (int r = 0; r < 128; r++) send_row(2 * c, r);
          for (int p = 1; p < 4; p++) begin
            for (int r = 0; r < 16; r++) send_row(2 * c + p / 2, 128 * (p % 2) + r);
          end
        end
        wait_sources_empty(20000);
      end
    join
    send_arm();
    send_switch();
    wait_command(a);
    ring_read(REG_STATUS, value);
    if (value != 32'h5) model.error($sformatf("STATUS reads %h during the run, expected 5", value));
    wait_run_end();
    quiesce();
    check_capacities('{10, 11, 12, 13});
    for (int i = 0; i < 6; i++) begin
      $display("[%0d] queue %0d allowance %0d", cycle, CAP_QUEUE + i, plan.allowance(1, plan.cfg[CAP_QUEUE + i], 0));
    end
    if (plan.allowance(1, plan.cfg[CAP_QUEUE + 2], 0) != 147456) model.error("bench: three-channel total is not 147,456");

    // Fill each queue to its allowance, then one byte more
    for (int i = 0; i < 6; i++) begin
      if (i != 3) fill_to_allowance(CAP_FLOW + i, plan.allowance(1, plan.cfg[CAP_QUEUE + i], 0));
    end
    push_desc(CAP_FLOW + 3, 16383);
    quiesce();
    expect_fill(0);

    // Again with a shift
    write_shift(8);
    send_profile_update();
    wait_command(a);
    wait_run_end();
    quiesce();
    for (int i = 0; i < 6; i++) begin
      fill_to_allowance(CAP_FLOW + i, plan.allowance(1, plan.cfg[CAP_QUEUE + i], 8));
    end
    quiesce();
    expect_fill(1);
    ring_check(REG_SHIFT, "SHIFT");
    for (int i = 0; i < 6; i++) ring_check(REG_QUEUE_CFG + 16'(CAP_QUEUE + i), "QUEUE_CFG");

    // Start again from a core reset
    $display("[%0d] core reset, then every register at its reset value", cycle);
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(8);
    check_reset_registers();

    every_queue();
    mask_rounds(16);
  endtask

  // Read every register that a core reset clears
  task automatic check_reset_registers();
    ring_check(REG_STATUS, "STATUS");
    ring_check(REG_TIMER, "TIMER");
    ring_check(REG_SHIFT, "SHIFT");
    ring_check(REG_BIST, "BIST");
    for (int i = 0; i < 8; i++) ring_check(REG_ACCEPTED + 16'(i), COUNTER_NAMES[i]);
    for (int q = 0; q < queues; q++) ring_check(REG_QUEUE_CFG + 16'(q), $sformatf("QUEUE_CFG %0d", q));
  endtask

  // Number the flow of one group, profile and channel, steered to that channel alone
  function automatic int found_flow(int g, int p, int c);
    return FOUND_FLOW + 12 * g + 3 * p + c;
  endfunction

  // Plan a configuration with some capacity in the bank that becomes active, and its flow
  function automatic void plan_queue(int q);
    bit [31:0] cfg;
    int tries;
    tries = 0;
    do begin
      cfg = queue_cfg($urandom_range(GROUPS - 1), 3'($urandom_range(7, 1)), 6'($urandom), 1);
      tries++;
    end while (plan.total(1, cfg) == 0 && tries < 100);
    if (tries >= 100) model.error($sformatf("bench: no configuration with capacity found for queue %0d", q));
    cfg[21:14] = 8'(plan.weight_for(1, cfg, EVERY_SHIFT, $urandom_range(60000, 2000)));
    plan.cfg[q] = cfg;
    for (int b = 0; b < 2; b++) begin
      plan.steer[b][QUEUE_FLOW + q] = steer_entry(1, cfg[4:0], q, cfg[7:5], cfg[9:8], cfg[11:10], cfg[13:12]);
    end
  endfunction

  // Configure every queue, fill it to its allowance, then give it a new window
  task automatic every_queue();
    int a;
    int order [$];
    int flows [$];
    int allowance_of [MAX_QUEUES];
    bit [31:0] value;
    bit known;
    int_queue_t bits;

    // Plan random bit loading, masks on every channel and a configuration per queue
    plan.random_bit_loading(30);
    for (int g = 0; g < GROUPS; g++) begin
      plan.mask[1][g] = plan.sparse_mask(0);
      plan.mask[0][g] = plan.mask[1][g];
    end
    for (int q = 0; q < queues; q++) begin
      plan_queue(q);
      order.push_back(q);
      flows.push_back(QUEUE_FLOW + q);
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 3; c++) begin
          bit [5:0] profiles;
          profiles = 6'($urandom);
          profiles[2 * c +: 2] = 2'(p);
          for (int b = 0; b < 2; b++) begin
            plan.steer[b][found_flow(g, p, c)] = steer_entry(1, g, (12 * g + 3 * p + c) % queues, 3'(1 << c),
                                                             profiles[1:0], profiles[3:2], profiles[5:4]);
          end
          flows.push_back(found_flow(g, p, c));
        end
      end
    end

    // Write each QUEUE_CFG twice, complement first, so that every bit reads back as 0 and as 1.
    // Read the final values twice in a row: in idle every configuration read
    // clocks the credit engine for an odd number of edges, and a pass in
    // queue order would otherwise meet each register after the same number.
    $display("[%0d] every QUEUE_CFG written and read back, all bit loading and %0d flows loaded", cycle, flows.size());
    fork
      begin
        write_shift(EVERY_SHIFT);
        for (int q = 0; q < queues; q++) ring_write(REG_QUEUE_CFG + 16'(q), ~plan.cfg[q] & 32'h003f_ffff);
        for (int q = 0; q < queues; q++) ring_check(REG_QUEUE_CFG + 16'(q), $sformatf("QUEUE_CFG %0d", q));
        for (int q = 0; q < queues; q++) write_cfg(q, plan.cfg[q]);
        for (int q = 0; q < queues; q++) begin
          ring_check(REG_QUEUE_CFG + 16'(q), $sformatf("QUEUE_CFG %0d", q));
          ring_check(REG_QUEUE_CFG + 16'(q), $sformatf("QUEUE_CFG %0d read again", q));
        end
      end
      begin
        for (int m = 0; m < 6; m++) for (int r = 0; r < 256; r++) send_row(m, r);
        for (int g = 0; g < GROUPS; g++) send_mask(g);
        send_flows(flows);
        wait_sources_empty(40000);
      end
    join
    send_arm();
    send_switch();
    wait_command(a);
    send_flows(flows);
    for (int g = 0; g < GROUPS; g++) send_mask(g);
    wait_run_end();
    wait_sources_empty(20000);

    // Fill every queue in random order, and read the capacity memory meanwhile
    $display("[%0d] every queue filled to its allowance and one byte past it", cycle);
    order.shuffle();
    grant_log.delete();
    foreach (order[i]) begin
      int q;
      q = order[i];
      model.predicted_allowance(q, value, known);
      if (!known || value != plan.allowance(1, plan.cfg[q], EVERY_SHIFT)) begin
        model.error($sformatf("bench: queue %0d allowance %0d (known %0d), planned %0d", q, value, known,
                              plan.allowance(1, plan.cfg[q], EVERY_SHIFT)));
      end
      allowance_of[q] = int'(value);
      fill_to_allowance(QUEUE_FLOW + q, allowance_of[q]);
    end
    fork
      begin
        quiesce();
        foreach (order[i]) expect_filled(order[i]);
      end
      check_every_capacity();
    join

    // Sweep again, and check that no other queue's grant takes a queue's new window
    send_profile_update();
    wait_command(a);
    wait_run_end();
    $display("[%0d] one descriptor within the allowance on every queue, after the sweep of edge %0d", cycle, a);
    order.shuffle();
    grant_log.delete();
    foreach (order[i]) push_desc(QUEUE_FLOW + order[i], allowance_of[order[i]] < 16383 ? allowance_of[order[i]] : 16383);
    quiesce();
    foreach (order[i]) begin
      bits = conformance_of(order[i]);
      if (bits.size() != 1 || bits[0] != 1) begin
        model.error($sformatf("queue %0d after a sweep: grants conforming %p, expected '{1}", order[i], bits));
      end
    end
  endtask

  // Swap in masks that differ between the banks, and probe every group, profile and channel
  task automatic mask_rounds(int rounds);
    int a;
    int probes [$];
    int reached;
    int found;

    for (int round = 0; round < rounds; round++) begin
      for (int g = 0; g < GROUPS; g++) begin
        plan.mask[!bench_bank][g] = plan.sparse_mask(40);
        send_mask(g);
      end
      send_arm();
      wait_sources_empty(1000);
      send_switch();
      wait_command(a);

      // Probe each channel while the new bank is pending, where its mask alone decides
      probes.delete();
      for (int g = 0; g < GROUPS; g++) for (int c = 0; c < 3; c++) probes.push_back(found_flow(g, $urandom_range(3), c));
      probes.shuffle();
      foreach (probes[i]) push_desc(probes[i], random_length());
      wait_run_end();

      // Probe again once the new found flags are in force
      probes.delete();
      reached = 0;
      found = 0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < 3; c++) begin
          if (plan.mask[bench_bank][g][8 * c +: 8] != 0) reached++;
          for (int p = 0; p < 4; p++) begin
            probes.push_back(found_flow(g, p, c));
            if (plan.mask[bench_bank][g][8 * c +: 8] != 0 && plan.capacity(bench_bank, g, p, c) != 0) found++;
          end
        end
      end
      probes.shuffle();
      foreach (probes[i]) push_desc(probes[i], random_length());
      wait_sources_empty(2000);
      $display("[%0d] masks round %0d, bank %0d: %0d of 96 channels reached, %0d of 384 probes usable",
               cycle, round, bench_bank, reached, found);
    end
    quiesce();
  endtask

  // Memory BIST, with or without a faulty macro model
  task automatic test_bist();
    string fault;
    bit [12:0] want;
    bit [31:0] value;
    int start_edge;
    int done_edge;

    want = 0;
    if ($value$plusargs("bist_fault=%s", fault)) begin
      case (fault)
        "fakeram_256x64": want = 13'h000f;
        "fakeram_256x128": want = 13'h03f0;
        "fakeram7_128x64": want = 13'h0400;
        "fakeregfile_128x64": want = 13'h1800;
        default: model.error($sformatf("bench: unknown faulty macro %s", fault));
      endcase
      $display("[%0d] faulty macro model %s, expecting fail map %h", cycle, fault, want);
    end

    // Fill both steering banks, so that the test has valid entries to overwrite
    plan.make_traffic(16, 4, 4);
    load_traffic();
    quiesce();

    for (int pass = 0; pass < 2; pass++) begin
      @(negedge clk);
      bist_mode = 1;
      wait_cycles(10);
      bist_start = 1;
      start_edge = cycle;
      wait_cycles(6);
      bist_start = 0;
      wait_cycles(6);
      if (bist_done !== 1'b0) model.error("bist_done did not fall when BIST started");
      ring_read(REG_STATUS, value);
      if (value[3] !== 1'b1 || value[4] !== 1'b0) model.error($sformatf("STATUS reads %h while BIST runs", value));
      while (bist_done !== 1'b1 && cycle < start_edge + 4000) @(negedge clk);
      done_edge = cycle;
      $display("[%0d] BIST pass %0d took %0d cycles, bist_fail %b", cycle, pass, done_edge - start_edge, bist_fail);
      if (bist_done !== 1'b1) model.error("bist_done never rose");
      if (done_edge - start_edge > 3010) model.error($sformatf("BIST took %0d cycles", done_edge - start_edge));
      if (bist_fail !== (want != 0)) model.error($sformatf("bist_fail is %b", bist_fail));
      model.bist_ran(want);
      ring_check(REG_BIST, "BIST");
      ring_check(REG_STATUS, "STATUS");
      wait_cycles(20);
      if (bist_done !== 1'b1) model.error("bist_done fell before the next start");
      @(negedge clk);
      bist_mode = 0;
    end

    // Look up every flow, which must now find the background of the test
    $display("[%0d] lookups of the steering rows that BIST left", cycle);
    foreach (plan.traffic_flows[i]) push_desc(plan.traffic_flows[i], random_length());
    check_counters();
    if (model.counter[CNT_DROP_INVALID] != plan.traffic_flows.size()) begin
      model.error($sformatf("%0d of %0d lookups after BIST dropped as invalid", model.counter[CNT_DROP_INVALID],
                            plan.traffic_flows.size()));
    end

    // A core reset clears the result
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(8);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) model.error("BIST result survived a core reset");
    ring_check(REG_BIST, "BIST");

    // The macros work again once rewritten
    plan.make_traffic(16, 4, 4);
    load_traffic();
    use_flows(plan.grantable_flows(1));
    for (int i = 0; i < 100; i++) push_desc(random_flow(), random_length());
  endtask

  // Mixed traffic, updates and ring accesses, then timer sweeps
  task automatic test_random();
    int a;
    bit stop;

    plan.make_traffic(96, 8, 24);
    for (int b = 0; b < 2; b++) begin
      plan.steer[b][BAD_FLOW + 0] = steer_entry(0, 1, 20, 3'b001, 0, 0, 0);
      plan.steer[b][BAD_FLOW + 1] = steer_entry(1, 1, 20, 3'b001, 0, 0, 0) | 32'h0080_0000;
      plan.steer[b][BAD_FLOW + 2] = steer_entry(1, 1, 20, 3'b000, 0, 0, 0);
      plan.steer[b][BAD_FLOW + 3] = steer_entry(1, 1, queues < 256 ? queues : 20, 3'b001, 0, 0, 0);
    end
    for (int i = 0; i < 4; i++) plan.special_flows.push_back(BAD_FLOW + i);
    load_traffic();

    $display("[%0d] random traffic, updates and ring accesses", cycle);
    use_flows(plan.traffic_flows);
    for (int i = 0; i < 4; i++) gen_flows.push_back(BAD_FLOW + i);
    desc_junk = 1;
    ring_out_random = 1;
    gen_mode = GEN_RANDOM;
    stop = 0;
    fork
      begin
        for (int phase = 0; phase < 8; phase++) begin
          for (int c = 0; c < 3; c++) begin
            ready_mode[c] = $urandom_range(3) == 0 ? READY_ALWAYS : READY_RANDOM;
            ready_percent[c] = 20 + $urandom_range(80);
          end
          wait_cycles(600);
        end
        stop = 1;
      end
      random_updates(stop);
      random_ring_reads(stop);
    join
    gen_mode = GEN_OFF;
    for (int c = 0; c < 3; c++) ready_mode[c] = READY_ALWAYS;
    ring_out_random = 0;
    desc_junk = 0;
    wait_run_end();
    check_counters();

    $display("[%0d] timer sweeps", cycle);
    run_timer(400, 2);

    // Profile updates at random phases of the timer
    for (int k = 0; k < 3; k++) begin
      wait_cycles($urandom_range(700));
      send_profile_update();
      wait_command(a);
      $display("[%0d] profile update at edge %0d, at a random phase of the timer", cycle, a);
      wait_run_end();
    end
    stop_timer();
  endtask

  // Each reset alone, together, at minimum length, and across the ring handshake
  task automatic test_resets();
    int a;
    bit [31:0] value;
    bit error_flag;
    bit stop;
    int with_data;
    int with_error;
    bit [31:0] info;

    plan.make_traffic(48, 6, 12);
    load_traffic();
    use_flows(plan.grantable_both());
    model.flush();
    model.register_read(REG_INFO, info, value);

    // Core reset alone in mid-traffic
    $display("[%0d] core reset in mid-traffic", cycle);
    stop = 0;
    fork
      begin
        gen_mode = GEN_FULL;
        for (int c = 0; c < 3; c++) begin
          ready_mode[c] = READY_RANDOM;
          ready_percent[c] = 60;
        end
        for (int i = 0; i < 6; i++) send_mask(i);
        wait_cycles(150);
        gen_mode = GEN_PARITY;
        wait_cycles(6);
        send_row(0, 16 * plan.sub_bands[0][0]);
        wait_cycles(1);
        core_reset_assert();
        send_arm();
        for (int c = 0; c < 3; c++) ready_mode[c] = READY_ALWAYS;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        core_reset_release();
        wait_cycles(60);
        gen_mode = GEN_OFF;
        wait_cycles(100);
        stop = 1;
      end
      ring_reads_across_resets(stop, info);
    join
    check_counters();
    ring_check(REG_STATUS, "STATUS");

    // Ring reset alone in mid-traffic, cutting a frame
    load_traffic();
    use_flows(plan.grantable_both());
    $display("[%0d] ring reset in mid-traffic, in the middle of a frame", cycle);
    gen_mode = GEN_FULL;
    wait_cycles(50);
    fork
      begin
        bit [31:0] data;
        ring_access(0, REG_INFO, 0, error_flag, data);
      end
      begin
        ring_tx_wait_header();
        ring_reset(RING_RESET_CYCLES);
      end
    join
    ring_write(REG_SHIFT, 5);
    plan.shift = 5;
    ring_check(REG_SHIFT, "SHIFT");

    // A write answered inside the node takes effect although a ring reset loses its answer
    $display("[%0d] ring reset while a write's answer waits in the node", cycle);
    ring_out_hold = 1;
    fork
      begin
        bit [31:0] data;
        ring_access(1, REG_SHIFT, 9, error_flag, data);
      end
      begin
        while (!seen_ring_out_valid) @(negedge ring_clk);
        ring_reset(RING_RESET_CYCLES);
        ring_out_hold = 0;
      end
    join
    model.register_write(cycle, REG_SHIFT, 9, cycle);
    plan.shift = 9;
    ring_check(REG_SHIFT, "SHIFT");
    gen_mode = GEN_OFF;
    check_counters();

    // Core reset after a bit-loading header, with the sender resuming
    $display("[%0d] core reset after a bit-loading header", cycle);
    push_beat(1, header(OP_BITLOAD, {49'b0, 8'd5, 3'd1}));
    wait_sources_empty(100);
    core_reset(CORE_RESET_CYCLES);
    push_beat(0, 64'h1111_2222_3333_4444);
    push_beat(0, 64'h5555_6666_7777_8888);
    send_arm();
    wait_sources_empty(100);
    ring_check(REG_STATUS, "STATUS");
    ring_check(REG_MALFORMED, "MALFORMED");

    // The reset cleared both copies of the masks, so no flow has a usable channel
    $display("[%0d] switch with the masks a core reset left", cycle);
    send_flows(plan.traffic_flows);
    send_switch();
    wait_command(a);
    for (int i = 0; i < 40; i++) push_desc(plan.traffic_flows[i], 100);
    wait_run_end();
    quiesce();
    if (model.counter[CNT_DROP_UNUSABLE] != 40) model.error("flows found a usable channel with cleared masks");

    // Both resets together at their minimum length
    $display("[%0d] both resets together", cycle);
    gen_mode = GEN_PARITY;
    wait_cycles(30);
    @(negedge clk);
    rst_n = 0;
    ring_rst_n = 0;
    core_in_reset = 1;
    ring_in_reset = 1;
    core_reset_edge = cycle;
    ring_reset_edge = ring_cycle;
    ring_resets++;
    rx_have_header = 0;
    command_open = 0;
    model.core_reset(cycle);
    bench_bank = 0;
    bench_armed = 0;
    #(CORE_RESET_CYCLES * period_ns);
    rst_n = 1;
    ring_rst_n = 1;
    core_in_reset = 0;
    ring_in_reset = 0;
    core_release_edge = cycle;
    wait_cycles(40);
    gen_mode = GEN_OFF;
    check_counters();

    // Core reset in each cycle of a ring read
    $display("[%0d] core reset in each cycle of a ring read", cycle);
    with_data = 0;
    with_error = 0;
    for (int k = 0; k < 56; k++) begin
      fork
        begin
          ring_access(0, REG_INFO, 0, error_flag, value);
          if (error_flag && value == 0) with_error++;
          else if (!error_flag && value == info) with_data++;
          else model.error($sformatf("ring read cut by a core reset %0d cycles in answered %b/%h", k, error_flag, value));
        end
        begin
          ring_tx_wait_empty();
          wait_cycles(k);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      wait_cycles(12);
    end
    $display("[%0d] %0d reads answered with data, %0d with an error", cycle, with_data, with_error);
    if (with_data == 0 || with_error == 0) model.error("the core resets never met both outcomes of a ring read");
    ring_check(REG_INFO, "INFO");
  endtask

  // Ring reads during core resets answer with data or with an error
  task automatic ring_reads_across_resets(ref bit stop, input bit [31:0] info);
    bit error_flag;
    bit [31:0] value;
    int issued;
    int errors_seen;
    errors_seen = 0;
    while (!stop) begin
      issued = cycle;
      ring_access(0, REG_INFO, 0, error_flag, value);
      if (error_flag) begin
        errors_seen++;
        if (value != 0) model.error($sformatf("ring read during a core reset gave data %h", value));
        if (!(core_in_reset || core_release_edge >= issued)) model.error("ring read failed with no core reset");
      end else if (value != info) begin
        model.error($sformatf("INFO reads %h during reset traffic", value));
      end
    end
    if (errors_seen == 0) model.error("no ring read met the core reset");
  endtask

  // Parity, invalid entries, unusable channels, malformed messages, registers and counters
  task automatic test_errors();
    int a;
    int x;
    int flows [$];
    ring_frame_t reply;
    bit lost;
    int flip;

    $display("[%0d] configuring error cases", cycle);
    for (int g = 0; g < GROUPS; g++) begin
      plan.mask[0][g] = 0;
      plan.mask[1][g] = 0;
    end
    plan.mask[1][5] = 24'h000004;
    plan.mask[1][6] = 24'h000008;
    for (int p = 0; p < 4; p++) begin
      for (int r = 32; r < 48; r++) plan.random_row(p / 2, 128 * (p % 2) + r, 15);
      for (int r = 48; r < 64; r++) plan.fixed_row(p / 2, 128 * (p % 2) + r, 0);
    end
    for (int b = 0; b < 2; b++) begin
      plan.steer[b][ERR_FLOW + 0] = steer_entry(1, 5, 10, 3'b001, 0, 0, 0);
      plan.steer[b][ERR_FLOW + 1] = steer_entry(0, 5, 10, 3'b001, 0, 0, 0);
      plan.steer[b][ERR_FLOW + 2] = steer_entry(1, 5, 10, 3'b001, 0, 0, 0) | 32'h0080_0000;
      plan.steer[b][ERR_FLOW + 3] = steer_entry(1, 5, 10, 3'b001, 0, 0, 0) | 32'h8000_0000;
      plan.steer[b][ERR_FLOW + 4] = steer_entry(queues < 256, 5, queues < 256 ? queues : 10, 3'b001, 0, 0, 0);
      plan.steer[b][ERR_FLOW + 5] = steer_entry(1, 5, 10, 3'b000, 0, 0, 0);
      plan.steer[b][ERR_FLOW + 6] = steer_entry(1, 5, 10, 3'b010, 0, 0, 0);
      plan.steer[b][ERR_FLOW + 7] = steer_entry(1, 6, 11, 3'b001, 0, 0, 0);
      plan.steer[b][ERR_FLOW + 8] = steer_entry(1, 5, 7, 3'b001, 0, 0, 0);
      plan.steer[b][ERR_FLOW + 9] = steer_entry(1, 5, 12, 3'b011, 0, 0, 0);
    end
    for (int i = 0; i < 10; i++) flows.push_back(ERR_FLOW + i);
    plan.cfg[7] = queue_cfg(5, 3'b001, 6'b0, 255);
    plan.cfg[10] = queue_cfg(5, 3'b001, 6'b0, 1);
    fork
      begin
        write_shift(0);
        write_cfg(7, plan.cfg[7]);
        write_cfg(10, plan.cfg[10]);
      end
      begin
        send_flows(flows);
        send_mask(5);
        send_mask(6);
        send_sub_band_rows(0, 2);
        send_sub_band_rows(0, 3);
        send_arm();
        wait_sources_empty(5000);
      end
    join

    // Group 6 has no capacity, so its flow is usable only while the new bank is pending
    x = cycle + 10;
    time_beat(x, 1, header(OP_SWITCH, 0));
    bench_bank = 1;
    bench_armed = 0;
    for (int e = x + 1; e < x + 6; e++) time_desc(e, ERR_FLOW + 7, 100);
    for (int e = x + 250; e < x + 270; e++) time_desc(e, ERR_FLOW + 7, 100);
    wait_command(a);
    wait_run_end();
    quiesce();
    if (grants_seen[0] != 5 + 264 - 3 - 250) model.error($sformatf("%0d grants while the new bank was pending", grants_seen[0]));

    // Descriptors with parity errors, invalid entries and no usable channel
    $display("[%0d] dropped descriptors", cycle);
    for (int i = 0; i < 40; i++) begin
      desc_slot_t slot;
      case (i % 4)
        0: push_bad_parity(ERR_FLOW, $urandom_range(16383));
        1: begin
          slot.valid = 1;
          slot.data = descriptor(ERR_FLOW, $urandom_range(16383), 0);
          flip = $urandom_range(126);
          slot.data[flip] = !slot.data[flip];
          desc_queue.push_back(slot);
        end
        default: push_desc(ERR_FLOW + $urandom_range(9), $urandom_range(16383));
      endcase
    end
    check_counters();

    // Malformed update messages of every kind
    $display("[%0d] malformed update messages", cycle);
    push_beat(1, header(4'h0, 0));
    push_beat(1, header(4'h7, 0));
    push_beat(1, header(4'hf, 60'h123));
    push_beat(1, header(OP_STEER, 60'h200));
    push_beat(0, 64'hdead_beef_dead_beef);
    push_beat(1, header(OP_STEER, 60'h800_0000_0000_0000));
    push_beat(1, header(OP_BITLOAD, 60'h6));
    push_beat(0, 64'h0);
    push_beat(0, 64'h0);
    push_beat(1, header(OP_BITLOAD, 60'h7));
    push_beat(1, header(OP_BITLOAD, 60'h800));
    push_beat(1, header(OP_MASK, 60'h2000_0000));
    push_beat(1, header(OP_PROFILE, 60'h1));
    push_beat(1, header(OP_SWITCH, 60'h4000_0000));
    push_beat(1, header(OP_ARM, 60'h800_0000_0000_0000));
    push_beat(0, 64'h1234);
    push_beat(0, 64'h5678);
    push_beat(1, header(OP_STEER, 60'h5));
    send_arm();
    push_beat(1, header(OP_BITLOAD, 60'h2a));
    push_beat(0, 64'h0);
    send_mask(5);
    push_beat(1, header(OP_STEER, 60'h6));
    push_beat(1, header(OP_BITLOAD, 60'h3));
    push_beat(0, 64'h0);
    wait_sources_empty(200);
    ring_check(REG_STATUS, "STATUS");
    check_counters();

    // Unmapped and read-only registers, and bits that are not named
    $display("[%0d] refused register accesses", cycle);
    foreach (UNMAPPED[i]) begin
      ring_refused(0, UNMAPPED[i], 0);
      ring_refused(1, UNMAPPED[i], 32'h5a5a_5a5a);
    end
    if (queues < 256) begin
      ring_refused(0, REG_QUEUE_CFG + 16'(queues), 0);
      ring_refused(1, REG_QUEUE_CFG + 16'(queues), 1);
    end
    ring_refused(1, REG_INFO, 32'hffff_ffff);
    ring_refused(1, REG_STATUS, 32'hffff_ffff);
    ring_refused(1, REG_BIST, 32'hffff_ffff);
    ring_refused(1, REG_CAPACITY, 32'hffff_ffff);
    ring_refused(1, REG_CAPACITY + 16'hff, 32'hffff_ffff);
    ring_check(REG_INFO, "INFO");
    ring_check(REG_STATUS, "STATUS");
    ring_check(REG_BIST, "BIST");
    ring_check(REG_CAPACITY, "CAPACITY");
    ring_check(REG_CAPACITY + 16'hff, "CAPACITY");
    ring_write(REG_TIMER, 32'habcd_0000);
    ring_check(REG_TIMER, "TIMER");
    ring_write(REG_SHIFT, 32'hffff_fff0);
    ring_check(REG_SHIFT, "SHIFT");
    ring_write(REG_QUEUE_CFG + 200, 32'hffff_ffff);
    ring_check(REG_QUEUE_CFG + 200, "QUEUE_CFG");
    ring_write(REG_QUEUE_CFG + 200, 0);

    // Frames for other nodes, responses, stray beats and cut frames
    $display("[%0d] ring forwarding and framing", cycle);
    ring_frame({16'h0000, 5'd3, 1'b0, 1'b0, 1'b0, 8'd3}, 32'h1357_9bdf, reply, lost);
    if (lost || reply.header != {16'h0000, 5'd3, 1'b0, 1'b0, 1'b0, 8'd2} || reply.data != 32'h1357_9bdf) begin
      model.error($sformatf("request for the third node left as %h/%h", reply.header, reply.data));
    end
    ring_frame({16'h0008, 5'd4, 1'b0, 1'b1, 1'b1, 8'd0}, 32'h2468_ace0, reply, lost);
    if (lost || reply.header != {16'h0008, 5'd4, 1'b0, 1'b1, 1'b1, 8'd0} || reply.data != 32'h2468_ace0) begin
      model.error($sformatf("response passing through left as %h/%h", reply.header, reply.data));
    end
    ring_push(0, 32'h0003_0000);
    ring_push(1, {16'h0003, 5'd6, 1'b0, 1'b0, 1'b1, 8'd0});
    ring_frame({16'h0003, 5'd7, 1'b0, 1'b0, 1'b1, 8'd0}, 32'h0000_0006, reply, lost);
    if (lost || reply.header != {16'h0003, 5'd7, 1'b0, 1'b1, 1'b1, 8'd0}) begin
      model.error($sformatf("write after a stray beat and a cut frame answered %h/%h", reply.header, reply.data));
    end
    model.register_write(cycle, REG_SHIFT, 6, cycle);
    if (ring_rx.size() != 0) model.error("a cut ring frame was answered");
    ring_check(REG_SHIFT, "SHIFT");
    ring_write(REG_SHIFT, 0);

    // Counters wrap
    $display("[%0d] counters wrap", cycle);
    ring_write(REG_ACCEPTED, 32'hffff_fffd);
    for (int i = 1; i < 8; i++) ring_write(REG_ACCEPTED + 16'(i), 32'hffff_ffff);
    ring_write(REG_GRANTS0, 32'hffff_fffe);
    push_desc(ERR_FLOW, 10);
    push_desc(ERR_FLOW, 20);
    push_desc(ERR_FLOW + 9, 20);
    push_bad_parity(ERR_FLOW, 30);
    push_desc(ERR_FLOW + 1, 40);
    push_desc(ERR_FLOW + 5, 50);
    push_beat(1, header(4'h9, 0));
    check_counters();

    // A granted count saturates at 2^32 - 1
    $display("[%0d] saturating the granted count of queue 7", cycle);
    saturate_left = 262200;
    gen_mode = GEN_SATURATE;
    while (saturate_left > 0) wait_cycles(1000);
    gen_mode = GEN_OFF;
  endtask
