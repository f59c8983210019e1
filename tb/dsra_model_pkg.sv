// Jacamar-DSRA reference model

package dsra_model_pkg;

  localparam int FLOWS = 1024;
  localparam int GROUPS = 32;
  localparam int CHANNELS = 3;
  localparam int PROFILES = 4;
  localparam int MAX_QUEUES = 256;
  localparam int HISTORY = 4096;

  // Inputs are applied this many cycles after their edge, so that a
  // descriptor is judged with the commands of the next two edges in view.
  localparam int LAG = 16;

  // command run and timer sweep schedule, from A and from E
  localparam int FOUND_OFFSET = 264;
  localparam int SWEEP_OFFSET = 280;
  localparam int TIMER_SWEEP_OFFSET = 17;

  // runs in progress from A + 2 to A + 278 + QUEUES and from E to E + 15 + QUEUES
  localparam int COMMAND_RUN_FROM = 2;
  localparam int COMMAND_RUN_TO = 278;
  localparam int TIMER_RUN_TO = 15;

  // update opcodes
  localparam bit [3:0] OP_STEER = 4'h1;
  localparam bit [3:0] OP_BITLOAD = 4'h2;
  localparam bit [3:0] OP_MASK = 4'h3;
  localparam bit [3:0] OP_PROFILE = 4'h4;
  localparam bit [3:0] OP_SWITCH = 4'h5;
  localparam bit [3:0] OP_ARM = 4'h6;

  // register addresses
  localparam bit [15:0] REG_INFO = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0001;
  localparam bit [15:0] REG_TIMER = 16'h0002;
  localparam bit [15:0] REG_SHIFT = 16'h0003;
  localparam bit [15:0] REG_BIST = 16'h0004;
  localparam bit [15:0] REG_ACCEPTED = 16'h0008;
  localparam bit [15:0] REG_DROP_PARITY = 16'h0009;
  localparam bit [15:0] REG_DROP_INVALID = 16'h000A;
  localparam bit [15:0] REG_DROP_UNUSABLE = 16'h000B;
  localparam bit [15:0] REG_GRANTS0 = 16'h000C;
  localparam bit [15:0] REG_MALFORMED = 16'h000F;
  localparam bit [15:0] REG_QUEUE_CFG = 16'h1000;
  localparam bit [15:0] REG_CAPACITY = 16'h2000;

  // counter indices
  localparam int CNT_ACCEPTED = 0;
  localparam int CNT_DROP_PARITY = 1;
  localparam int CNT_DROP_INVALID = 2;
  localparam int CNT_DROP_UNUSABLE = 3;
  localparam int CNT_GRANTS0 = 4;
  localparam int CNT_MALFORMED = 7;

  // kinds of timed inputs
  localparam int IN_UPDATE = 0;
  localparam int IN_DESC = 1;
  localparam int IN_REG_WRITE = 2;
  localparam int IN_RESET = 3;

  typedef struct {
    int          edge_no;
    int          kind;
    bit          first;
    logic [127:0] data;
    bit   [15:0] addr;
  } timed_input_t;

  typedef struct {
    bit [31:0] data;
    bit [31:0] care;
    int        desc_edge;
    int        flow;
  } expected_grant_t;

  typedef struct {
    bit [31:0] data;
    bit [31:0] unknown;
    int        edge_no;
    int        previous_edge;
  } observed_grant_t;

  // Steering entry fields
  function automatic bit [31:0] steer_entry(bit valid, int group, int queue, bit [2:0] chan_en,
                                            bit [1:0] profile0, bit [1:0] profile1, bit [1:0] profile2);
    bit [31:0] entry;
    entry = 0;
    entry[0] = valid;
    entry[5:1] = group[4:0];
    entry[13:6] = queue[7:0];
    entry[16:14] = chan_en;
    entry[18:17] = profile0;
    entry[20:19] = profile1;
    entry[22:21] = profile2;
    return entry;
  endfunction

  // Queue configuration fields
  function automatic bit [31:0] queue_cfg(int group, bit [2:0] chan_en, bit [5:0] profiles, int weight);
    bit [31:0] cfg;
    cfg = 0;
    cfg[4:0] = group[4:0];
    cfg[7:5] = chan_en;
    cfg[13:8] = profiles;
    cfg[21:14] = weight[7:0];
    return cfg;
  endfunction

  // Descriptor with its parity bit
  function automatic logic [127:0] make_descriptor(int flow, int length, bit [102:0] tag, bit bad_parity);
    logic [127:0] data;
    data = 0;
    data[9:0] = flow[9:0];
    data[23:10] = length[13:0];
    data[126:24] = tag;
    data[127] = (^data[126:0]) ^ bad_parity;
    return data;
  endfunction

  // Grants of one channel in order. Each queue sits in an object of its own,
  // because one simulator loses pushes to a queue that is an array element.
  class expected_fifo;
    expected_grant_t items [$];
  endclass

  class observed_fifo;
    observed_grant_t items [$];
  endclass

  // Timed changes are applied in edge order with the descriptors. A change with
  // key K is seen by every descriptor transferred at edge K or later, so a flag
  // that the specification puts in force at edge E, for descriptors that read
  // it in their cycle 3, has the key E - 3.

  // New found flags, or a bank swap with its pending flag
  class flag_event;
    int key;
    bit is_swap;
    bit bank;
    bit found [GROUPS][PROFILES][CHANNELS];
    bit known [GROUPS][PROFILES][CHANNELS];
  endclass

  // One re-credit sweep, from a command run or the timer
  class sweep_run;
    int base;
    int abandon;
    bit is_timer;
    bit [31:0] allowance [MAX_QUEUES];
    bit known [MAX_QUEUES];
  endclass

  class dsra_model;

    int queues;
    int errors;
    int error_limit;

    // tables as written through the update port, by bank number
    bit [31:0] steer [2][FLOWS];
    bit        steer_known [2][FLOWS];
    bit [23:0] mask [2][GROUPS];
    int        row_sum [6][256];
    bit        row_known [6][256];

    // update side state
    bit        bank;
    bit        armed;
    int        decoder_left;
    int        decoder_beats;
    bit [63:0] decoder_header;
    bit [63:0] decoder_data [2];
    int        busy_until;

    // capacities of the last recalculation and the capacity memory
    int        capacity [GROUPS][PROFILES][CHANNELS];
    bit        capacity_known [GROUPS][PROFILES][CHANNELS];
    bit [63:0] cap_mem [128];
    bit [63:0] cap_mem_care [128];

    // descriptor path state
    bit        desc_bank;
    bit        found [GROUPS][PROFILES][CHANNELS];
    bit        found_known [GROUPS][PROFILES][CHANNELS];
    bit        pending [2];
    int        pointer [GROUPS];
    int        grant_sequence [CHANNELS];
    flag_event flag_events [$];

    // queue state
    bit [31:0] granted [MAX_QUEUES];
    bit        window [MAX_QUEUES];
    bit [31:0] allowance [MAX_QUEUES];
    bit        allowance_known [MAX_QUEUES];
    int        next_sweep [MAX_QUEUES];
    sweep_run  sweeps [$];

    // registers
    bit [31:0] queue_config [MAX_QUEUES];
    bit [3:0]  shift;
    bit [15:0] timer;
    bit [31:0] counter [8];
    bit [12:0] bist_fail_map;
    bit        bist_finished;

    // re-credit timer: the count after edge timer_edge, and the edges of the
    // last command run and timer sweep
    int        timer_count;
    int        timer_edge;
    bit        timer_known;
    int        last_command;
    int        command_from;
    int        command_to;
    int        timer_run_from;
    int        timer_run_to;
    int        timer_sweeps;
    int        last_timer_start;

    // inputs waiting to be judged, grants predicted and seen
    timed_input_t    inputs [$];
    expected_fifo    expected [CHANNELS];
    observed_fifo    observed [CHANNELS];
    bit              ready_history [CHANNELS][HISTORY];
    int              worst_latency;
    int              grants_checked;

    function new();
      queues = MAX_QUEUES;
      errors = 0;
      error_limit = 40;
      worst_latency = 0;
      grants_checked = 0;
      bist_fail_map = 0;
      bist_finished = 0;
      for (int b = 0; b < 2; b++) begin
        for (int f = 0; f < FLOWS; f++) begin
          steer[b][f] = 0;
          steer_known[b][f] = 0;
        end
      end
      for (int m = 0; m < 6; m++) begin
        for (int r = 0; r < 256; r++) begin
          row_sum[m][r] = 0;
          row_known[m][r] = 0;
        end
      end
      for (int r = 0; r < 128; r++) begin
        cap_mem[r] = 0;
        cap_mem_care[r] = 0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int e = 0; e < HISTORY; e++) ready_history[c][e] = 1;
        expected[c] = new();
        observed[c] = new();
      end
      reset_core();
    endfunction

    // Report a mismatch, printing only the first few
    function void error(string text);
      errors++;
      if (errors <= error_limit) $display("ERROR: %s", text);
      if (errors == error_limit) $display("ERROR: further errors are counted but not printed");
    endfunction

    // Clear every core register, as a core reset does
    function void reset_core();
      bank = 0;
      armed = 0;
      decoder_left = 0;
      decoder_beats = 0;
      decoder_header = 0;
      decoder_data[0] = 0;
      decoder_data[1] = 0;
      busy_until = -1000000;
      desc_bank = 0;
      pending[0] = 1;
      pending[1] = 1;
      for (int g = 0; g < GROUPS; g++) begin
        mask[0][g] = 0;
        mask[1][g] = 0;
        pointer[g] = 0;
        for (int p = 0; p < PROFILES; p++) begin
          for (int c = 0; c < CHANNELS; c++) begin
            found[g][p][c] = 0;
            found_known[g][p][c] = 1;
            capacity[g][p][c] = 0;
            capacity_known[g][p][c] = 0;
          end
        end
      end
      for (int c = 0; c < CHANNELS; c++) grant_sequence[c] = 0;
      flag_events.delete();
      sweeps.delete();
      for (int q = 0; q < MAX_QUEUES; q++) begin
        granted[q] = 0;
        window[q] = 1;
        allowance[q] = 0;
        allowance_known[q] = 0;
        next_sweep[q] = 0;
        queue_config[q] = 0;
      end
      shift = 0;
      timer = 0;
      for (int i = 0; i < 8; i++) counter[i] = 0;
      bist_fail_map = 0;
      bist_finished = 0;
      timer_count = 0;
      timer_edge = 0;
      timer_known = 1;
      last_command = -1000000;
      command_from = -1000000;
      command_to = -1000000;
      timer_run_from = -1000000;
      timer_run_to = -1000000;
      timer_sweeps = 0;
      last_timer_start = -1000000;

      // Distrust the macros, which keep contents the specification does not promise
      for (int b = 0; b < 2; b++) begin
        for (int f = 0; f < FLOWS; f++) steer_known[b][f] = 0;
      end
      for (int m = 0; m < 6; m++) begin
        for (int r = 0; r < 256; r++) row_known[m][r] = 0;
      end
      for (int r = 0; r < 128; r++) cap_mem_care[r] = 0;
    endfunction

    // Record inputs in the order of their edges
    function void add_input(int edge_no, int kind, bit first, logic [127:0] data, bit [15:0] addr);
      timed_input_t item;
      item.edge_no = edge_no;
      item.kind = kind;
      item.first = first;
      item.data = data;
      item.addr = addr;
      inputs.push_back(item);
    endfunction

    function void desc_accepted(int edge_no, logic [127:0] data);
      add_input(edge_no, IN_DESC, 0, data, 0);
    endfunction

    function void update_beat(int edge_no, bit first, bit [63:0] data);
      add_input(edge_no, IN_UPDATE, first, {64'b0, data}, 0);
    endfunction

    // A ring write, issued at one edge and answered at another
    function void register_write(int edge_no, bit [15:0] addr, bit [31:0] data, int issued_edge);
      add_input(edge_no, IN_REG_WRITE, 0, {64'b0, 32'(issued_edge), data}, addr);
    endfunction

    function void core_reset(int edge_no);
      add_input(edge_no, IN_RESET, 0, 0, 0);
    endfunction

    function void ready_sample(int edge_no, bit [2:0] ready);
      for (int c = 0; c < CHANNELS; c++) ready_history[c][edge_no % HISTORY] = ready[c];
    endfunction

    // Judge every input at least LAG cycles old
    function void advance(int now);
      while (inputs.size() > 0 && inputs[0].edge_no <= now - LAG) begin
        timed_input_t item;
        item = inputs.pop_front();
        apply_input(item);
      end
    endfunction

    function void flush();
      while (inputs.size() > 0) begin
        timed_input_t item;
        item = inputs.pop_front();
        apply_input(item);
      end
    endfunction

    function void apply_input(timed_input_t item);
      if (item.kind != IN_RESET) step_timer(item.edge_no);
      case (item.kind)
        IN_UPDATE: decode_beat(item.edge_no, item.first, item.data[63:0]);
        IN_DESC: begin
          look_ahead(item.edge_no);
          judge_descriptor(item.edge_no, item.data);
        end
        IN_REG_WRITE: apply_register_write(item.edge_no, item.addr, item.data[31:0], int'(item.data[63:32]));
        default: apply_reset();
      endcase
    endfunction

    // Update decoder
    function void decode_beat(int edge_no, bit first, bit [63:0] data);
      bit bad;
      int beats;
      if (edge_no <= busy_until) begin
        error($sformatf("update beat %h transferred at edge %0d, during a command run", data, edge_no));
      end
      if (!first) begin
        if (decoder_left == 0) return;
        decoder_data[decoder_beats - decoder_left] = data;
        decoder_left--;
        if (decoder_left == 0) execute_message(edge_no, decoder_header, decoder_data[0], decoder_data[1]);
        return;
      end
      if (decoder_left > 0) begin
        counter[CNT_MALFORMED]++;
        decoder_left = 0;
      end
      bad = 0;
      beats = 0;
      case (data[63:60])
        OP_STEER: begin
          bad = data[59:9] != 0;
          beats = 1;
        end
        OP_BITLOAD: begin
          bad = data[59:11] != 0 || data[2:0] > 5;
          beats = 2;
        end
        OP_MASK: bad = data[59:29] != 0;
        OP_PROFILE, OP_SWITCH, OP_ARM: bad = data[59:0] != 0;
        default: bad = 1;
      endcase
      if (bad) begin
        counter[CNT_MALFORMED]++;
        return;
      end
      decoder_header = data;
      decoder_left = beats;
      decoder_beats = beats;
      if (beats == 0) execute_message(edge_no, data, 0, 0);
    endfunction

    function void execute_message(int edge_no, bit [63:0] header, bit [63:0] low, bit [63:0] high);
      int row;
      int macro_no;
      bit [127:0] bits;
      int sum;
      case (header[63:60])
        OP_STEER: begin
          row = header[8:0];
          steer[!bank][2 * row] = low[31:0];
          steer[!bank][2 * row + 1] = low[63:32];
          steer_known[!bank][2 * row] = 1;
          steer_known[!bank][2 * row + 1] = 1;
        end
        OP_BITLOAD: begin
          macro_no = header[2:0];
          row = header[10:3];
          bits = {high, low};
          sum = 0;
          for (int i = 0; i < 32; i++) sum += bits[4 * i +: 4];
          row_sum[macro_no][row] = sum;
          row_known[macro_no][row] = 1;
        end
        OP_MASK: mask[!bank][header[4:0]] = header[28:5];
        OP_ARM: armed = 1;
        default: start_command(edge_no, header[63:60] == OP_SWITCH);
      endcase
    endfunction

    // Sum one group's bit loading on one channel and profile
    function void group_capacity(bit mask_bank, int g, int p, int c, output int sum, output bit known);
      int macro_no;
      int offset;
      macro_no = 2 * c + p / 2;
      offset = 128 * (p % 2);
      sum = 0;
      known = 1;
      for (int r = 0; r < 128; r++) begin
        if (mask[mask_bank][g][8 * c + r / 16]) begin
          sum += row_sum[macro_no][offset + r];
          if (!row_known[macro_no][offset + r]) known = 0;
        end
      end
    endfunction

    // Allowance of one queue from a set of capacities
    function void queue_allowance(int q, output bit [31:0] value, output bit known);
      bit [31:0] cfg;
      int g;
      int total;
      bit [63:0] product;
      cfg = queue_config[q];
      g = cfg[4:0];
      total = 0;
      known = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (cfg[5 + c]) begin
          int p;
          p = cfg[8 + 2 * c +: 2];
          total += capacity[g][p][c];
          if (!capacity_known[g][p][c]) known = 0;
        end
      end
      product = 64'(total) * 64'(cfg[21:14]);
      value = 32'(product >> shift);
    endfunction

    function sweep_run new_sweep(int base, bit is_timer);
      sweep_run run;
      run = new();
      run.base = base;
      run.abandon = 32'h7fff_ffff;
      run.is_timer = is_timer;
      for (int q = 0; q < MAX_QUEUES; q++) begin
        if (q < queues) begin
          queue_allowance(q, run.allowance[q], run.known[q]);
        end else begin
          run.allowance[q] = 0;
          run.known[q] = 0;
        end
      end
      return run;
    endfunction

    // A profile update or switch transferred at edge A
    function void start_command(int a, bit is_switch);
      flag_event swap_event;
      flag_event found_event;
      sweep_run run;
      busy_until = a + SWEEP_OFFSET + queues - 1;
      meet_timer(a);

      // Swap banks and masks
      if (is_switch && armed) begin
        bank = !bank;
        armed = 0;
        swap_event = new();
        swap_event.key = a + 1;
        swap_event.is_swap = 1;
        swap_event.bank = bank;
        insert_flag_event(swap_event);
      end

      // Recalculate with the active masks
      for (int g = 0; g < GROUPS; g++) begin
        for (int p = 0; p < PROFILES; p++) begin
          for (int c = 0; c < CHANNELS; c++) begin
            group_capacity(bank, g, p, c, capacity[g][p][c], capacity_known[g][p][c]);
          end
          cap_mem[4 * g + p] = {16'b0, 16'(capacity[g][p][2]), 16'(capacity[g][p][1]), 16'(capacity[g][p][0])};
          cap_mem_care[4 * g + p] = {16'hffff,
                                     {16{capacity_known[g][p][2]}},
                                     {16{capacity_known[g][p][1]}},
                                     {16{capacity_known[g][p][0]}}};
        end
      end

      // Schedule the new found flags
      found_event = new();
      found_event.key = a + FOUND_OFFSET - 3;
      found_event.is_swap = 0;
      found_event.bank = bank;
      for (int g = 0; g < GROUPS; g++) begin
        for (int p = 0; p < PROFILES; p++) begin
          for (int c = 0; c < CHANNELS; c++) begin
            found_event.found[g][p][c] = capacity[g][p][c] != 0;
            found_event.known[g][p][c] = capacity_known[g][p][c];
          end
        end
      end
      insert_flag_event(found_event);

      // Schedule the sweep
      run = new_sweep(a + SWEEP_OFFSET, 0);
      sweeps.push_back(run);
    endfunction

    // Stop the timer for a command run from A + 2
    function void meet_timer(int a);
      if (a == last_command) return;

      // Count the cycles that begin at A and A + 1, so that a timer sweep
      // that starts by edge A + 1 is in the list
      step_timer(a + 1);
      last_command = a;
      command_from = a + COMMAND_RUN_FROM;
      command_to = a + COMMAND_RUN_TO + queues;

      // Drop every timer sweep write from A + 2 on. The last write falls one
      // edge after the sweep's run, so a sweep whose run ends at A + 1 still
      // loses it.
      if (timer_run_from <= a + COMMAND_RUN_FROM && timer_run_to + 1 >= a + COMMAND_RUN_FROM) begin
        sweep_run last;
        last = sweeps[sweeps.size() - 1];
        last.abandon = a + COMMAND_RUN_FROM;
        if (timer_run_to >= a + COMMAND_RUN_FROM) timer_run_to = a + COMMAND_RUN_FROM - 1;
        $display("timer sweep of edge %0d abandoned by the command of edge %0d", timer_run_from, a);
      end
    endfunction

    // A descriptor at D reads its flag at D + 3 and its allowance at D + 4,
    // where a command at D + 1 or D + 2 can already have stopped a timer
    // sweep's write, so meet such a command first
    function void look_ahead(int d);
      foreach (inputs[i]) begin
        if (inputs[i].edge_no > d + COMMAND_RUN_FROM) break;
        if (inputs[i].edge_no > d && inputs[i].kind == IN_UPDATE && inputs[i].first &&
            inputs[i].data[63:60] inside {OP_PROFILE, OP_SWITCH} && inputs[i].data[59:0] == 0) begin
          meet_timer(inputs[i].edge_no);
        end
      end
    endfunction

    function void insert_flag_event(flag_event item);
      int i;
      i = flag_events.size();
      while (i > 0 && flag_events[i - 1].key > item.key) i--;
      flag_events.insert(i, item);
    endfunction

    // Allowance that the last command gave a queue
    function void predicted_allowance(int q, output bit [31:0] value, output bit known);
      if (sweeps.size() > 0) begin
        value = sweeps[sweeps.size() - 1].allowance[q];
        known = sweeps[sweeps.size() - 1].known[q];
      end else begin
        value = 0;
        known = 0;
      end
    endfunction

    // Apply flag events visible to a descriptor transferred at edge d
    function void catch_up_flags(int d);
      while (flag_events.size() > 0 && flag_events[0].key <= d) begin
        flag_event item;
        item = flag_events.pop_front();
        if (item.is_swap) begin
          desc_bank = item.bank;
          pending[item.bank] = 1;
        end else begin
          found = item.found;
          found_known = item.known;
          pending[item.bank] = 0;
        end
      end
    endfunction

    // Apply sweep writes of queue q visible at edge d, and find the allowance it is judged by
    function void catch_up_queue(int q, int d, output bit [31:0] judge, output bit judge_known);
      while (next_sweep[q] < sweeps.size()) begin
        sweep_run run;
        int w;
        run = sweeps[next_sweep[q]];
        w = run.base + (q | 1);
        if (w > d + 3) break;
        if (w < run.abandon) begin
          window[q] = 1;
          allowance[q] = run.allowance[q];
          allowance_known[q] = run.known[q];
        end
        next_sweep[q]++;
      end
      judge = allowance[q];
      judge_known = allowance_known[q];
      if (next_sweep[q] < sweeps.size()) begin
        sweep_run run;
        int w;
        run = sweeps[next_sweep[q]];
        w = run.base + (q | 1);
        if (w == d + 4 && w < run.abandon) begin
          judge = run.allowance[q];
          judge_known = run.known[q];
        end
      end
    endfunction

    // Judge one descriptor
    function void judge_descriptor(int d, logic [127:0] data);
      int flow;
      int length;
      bit [31:0] entry;
      int g;
      int q;
      bit [2:0] usable;
      int chosen;
      bit [31:0] judge;
      bit judge_known;
      bit [32:0] sum;
      bit [31:0] count;
      bit conforming;
      expected_grant_t grant;
      expected_fifo want_fifo;

      counter[CNT_ACCEPTED]++;
      if (^data) begin
        counter[CNT_DROP_PARITY]++;
        return;
      end
      flow = data[9:0];
      length = data[23:10];
      catch_up_flags(d);
      if (!steer_known[desc_bank][flow]) begin
        error($sformatf("model: flow %0d at edge %0d looks up bank %0d, whose entry was never written",
                        flow, d, desc_bank));
        return;
      end
      entry = steer[desc_bank][flow];
      if (!entry[0] || entry[31:23] != 0 || entry[13:6] >= queues) begin
        counter[CNT_DROP_INVALID]++;
        return;
      end
      g = entry[5:1];
      q = entry[13:6];

      // Find the usable channels
      usable = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        int p;
        p = entry[17 + 2 * c +: 2];
        if (entry[14 + c] && mask[desc_bank][g][8 * c +: 8] != 0) begin
          if (pending[desc_bank]) begin
            usable[c] = 1;
          end else if (!found_known[g][p][c]) begin
            error($sformatf("model: flow %0d at edge %0d depends on bit loading that was never written",
                            flow, d));
            return;
          end else begin
            usable[c] = found[g][p][c];
          end
        end
      end
      if (usable == 0) begin
        counter[CNT_DROP_UNUSABLE]++;
        return;
      end

      // Rotate from the group pointer
      chosen = 0;
      for (int k = 2; k >= 0; k--) begin
        int c;
        c = (pointer[g] + k) % 3;
        if (usable[c]) chosen = c;
      end
      pointer[g] = (chosen + 1) % 3;

      // Charge the queue
      catch_up_queue(q, d, judge, judge_known);
      sum = (window[q] ? 33'd0 : {1'b0, granted[q]}) + 33'(length);
      count = sum[32] ? 32'hffff_ffff : sum[31:0];
      granted[q] = count;
      window[q] = 0;
      conforming = count <= judge;

      grant.data = {7'(grant_sequence[chosen]), conforming, entry[17 + 2 * chosen +: 2], 8'(q), 14'(length)};
      grant.care = judge_known ? 32'hffff_ffff : 32'hfeff_ffff;
      grant.desc_edge = d;
      grant.flow = flow;
      grant_sequence[chosen] = (grant_sequence[chosen] + 1) % 128;
      counter[CNT_GRANTS0 + chosen]++;
      want_fifo = expected[chosen];
      want_fifo.items.push_back(grant);
      match(chosen);
    endfunction

    // Is a command run or a timer sweep in progress at edge e
    function bit run_at(int e);
      return (e >= command_from && e <= command_to) || (e >= timer_run_from && e <= timer_run_to);
    endfunction

    // Count the cycles that end by edge e, and start the timer sweeps due
    function void step_timer(int e);
      if (timer == 0 || !timer_known) begin
        if (e > timer_edge) timer_edge = e;
        return;
      end
      while (timer_edge < e) begin
        timer_edge++;
        if (!run_at(timer_edge - 1)) timer_count++;
        if (timer_count == int'(timer)) begin
          timer_count = 0;
          if (timer_edge != last_command + COMMAND_RUN_FROM) start_timer_sweep(timer_edge);
        end
      end
    endfunction

    function void start_timer_sweep(int e);
      timer_sweeps++;
      if (timer_sweeps == 1) begin
        $display("timer sweep 1 starts at edge %0d", e);
      end else begin
        $display("timer sweep %0d starts at edge %0d, %0d cycles after the one before", timer_sweeps, e, e - last_timer_start);
      end
      last_timer_start = e;
      timer_run_from = e;
      timer_run_to = e + TIMER_RUN_TO + queues;
      sweeps.push_back(new_sweep(e + TIMER_SWEEP_OFFSET, 1));
    endfunction

    // Edge at which the next timer sweep starts unless a command or a TIMER
    // write comes first, or -1 with the timer off
    function int next_timer_start();
      int count;
      int limit;
      if (timer == 0 || !timer_known) return -1;
      count = timer_count;
      limit = timer_edge + 2 * int'(timer) + 2 * (SWEEP_OFFSET + queues);
      for (int e = timer_edge + 1; e <= limit; e++) begin
        if (!run_at(e - 1)) count++;
        if (count == int'(timer)) begin
          if (e != last_command + COMMAND_RUN_FROM) return e;
          count = 0;
        end
      end
      return -1;
    endfunction

    // A TIMER write lands at some edge from its issue to its answer, and the
    // ring does not fix which. Its outcome is exact when it keeps the value,
    // when it stops the timer with no sweep due meanwhile, or when a run is
    // in progress throughout, so that no cycle is counted.
    function void write_timer(int issued, int answered, bit [15:0] period);
      int due;
      bit covered;
      if (period == timer) return;
      due = next_timer_start();
      covered = 1;
      for (int e = issued; e <= answered + 2; e++) if (!run_at(e)) covered = 0;
      timer_known = 1;
      if (last_timer_start >= issued || (due >= 0 && due <= answered + 2)) begin
        error($sformatf("model: TIMER written between edges %0d and %0d, where a timer sweep may start", issued, answered));
        timer_known = 0;
      end else if (period != 0 && !covered) begin
        error($sformatf("model: TIMER written between edges %0d and %0d with no run in progress, so its count is open",
                        issued, answered));
        timer_known = 0;
      end
      timer = period;
      timer_count = 0;
      timer_sweeps = 0;
    endfunction

    // Registers as the ring writes them
    function void apply_register_write(int edge_no, bit [15:0] addr, bit [31:0] data, int issued_edge);
      if (addr == REG_TIMER) begin
        write_timer(issued_edge, edge_no, data[15:0]);
      end else if (addr == REG_SHIFT) begin
        shift = data[3:0];
      end else if (addr >= REG_ACCEPTED && addr <= REG_MALFORMED) begin
        counter[addr - REG_ACCEPTED] = data;
      end else if (addr >= REG_QUEUE_CFG && addr < REG_QUEUE_CFG + queues) begin
        int q;
        q = addr - REG_QUEUE_CFG;
        queue_config[q] = {10'b0, data[21:0]};
        for (int f = 0; f < FLOWS; f++) begin
          bit [31:0] entry;
          entry = steer[bank][f];
          if (steer_known[bank][f] && entry[0] && entry[31:23] == 0 && entry[13:6] == q) begin
            error($sformatf("bench: QUEUE_CFG of queue %0d written while flow %0d of the active bank names it", q, f));
            break;
          end
        end
      end
    endfunction

    function void apply_reset();
      for (int c = 0; c < CHANNELS; c++) begin
        expected_fifo want_fifo;
        observed_fifo got_fifo;
        want_fifo = expected[c];
        got_fifo = observed[c];
        if (got_fifo.items.size() > 0) begin
          error($sformatf("channel %0d gave %0d grants that no descriptor explains before the core reset",
                          c, got_fifo.items.size()));
        end
        want_fifo.items.delete();
        got_fifo.items.delete();
      end
      reset_core();
    endfunction

    // Is the register address mapped, and may it be written
    function void register_kind(bit [15:0] addr, output bit mapped, output bit writable);
      mapped = 1;
      writable = 1;
      if (addr inside {REG_INFO, REG_STATUS, REG_BIST}) begin
        writable = 0;
      end else if (addr inside {REG_TIMER, REG_SHIFT}) begin
        writable = 1;
      end else if (addr >= REG_ACCEPTED && addr <= REG_MALFORMED) begin
        writable = 1;
      end else if (addr >= REG_QUEUE_CFG && addr < REG_QUEUE_CFG + queues) begin
        writable = 1;
      end else if (addr >= REG_CAPACITY && addr < REG_CAPACITY + 256) begin
        writable = 0;
      end else begin
        mapped = 0;
        writable = 0;
      end
    endfunction

    // Expected read data at a quiet moment, and the bits that are predictable
    function void register_read(bit [15:0] addr, output bit [31:0] value, output bit [31:0] care);
      value = 0;
      care = 32'hffff_ffff;
      if (addr == REG_INFO) begin
        value = {16'h0D5A, 16'(queues)};
      end else if (addr == REG_STATUS) begin
        value = {27'b0, bist_finished, 1'b0, 1'b0, armed, bank};
      end else if (addr == REG_TIMER) begin
        value = {16'b0, timer};
      end else if (addr == REG_SHIFT) begin
        value = {28'b0, shift};
      end else if (addr == REG_BIST) begin
        value = {15'b0, bist_finished, 3'b0, bist_fail_map};
      end else if (addr >= REG_ACCEPTED && addr <= REG_MALFORMED) begin
        value = counter[addr - REG_ACCEPTED];
      end else if (addr >= REG_QUEUE_CFG && addr < REG_QUEUE_CFG + queues) begin
        value = queue_config[addr - REG_QUEUE_CFG];
      end else if (addr >= REG_CAPACITY && addr < REG_CAPACITY + 256) begin
        int row;
        row = (addr - REG_CAPACITY) / 2;
        if (addr[0]) begin
          value = cap_mem[row][63:32];
          care = cap_mem_care[row][63:32];
        end else begin
          value = cap_mem[row][31:0];
          care = cap_mem_care[row][31:0];
        end
      end
    endfunction

    // The macros hold March backgrounds after a BIST run. A steering entry of
    // a solid background, all zeros or all ones, is invalid.
    function void bist_ran(bit [12:0] fail_map);
      bist_fail_map = fail_map;
      bist_finished = 1;
      for (int b = 0; b < 2; b++) begin
        for (int f = 0; f < FLOWS; f++) begin
          steer[b][f] = 0;
          steer_known[b][f] = 1;
        end
      end
      for (int m = 0; m < 6; m++) begin
        for (int r = 0; r < 256; r++) row_known[m][r] = 0;
      end
      for (int r = 0; r < 128; r++) cap_mem_care[r] = 0;
    endfunction

    // A grant transferred at edge_no on channel c
    function void grant_observed(int c, bit [31:0] data, bit [31:0] unknown, int edge_no, int previous_edge);
      observed_grant_t item;
      observed_fifo got_fifo;
      item.data = data;
      item.unknown = unknown;
      item.edge_no = edge_no;
      item.previous_edge = previous_edge;
      got_fifo = observed[c];
      got_fifo.items.push_back(item);
      match(c);
    endfunction

    // Compare predicted and seen grants in order
    function void match(int c);
      expected_fifo want_fifo;
      observed_fifo got_fifo;
      want_fifo = expected[c];
      got_fifo = observed[c];
      while (want_fifo.items.size() > 0 && got_fifo.items.size() > 0) begin
        expected_grant_t want;
        observed_grant_t got;
        int latency;
        want = want_fifo.items.pop_front();
        got = got_fifo.items.pop_front();
        grants_checked++;
        latency = got.edge_no - want.desc_edge;
        if ((got.unknown & want.care) != 0) begin
          error($sformatf("channel %0d grant at edge %0d has unknown bits %h", c, got.edge_no, got.unknown));
        end
        if ((got.data & want.care) != (want.data & want.care)) begin
          error($sformatf("channel %0d grant at edge %0d is %h, expected %h (flow %0d, descriptor at edge %0d; %s)",
                          c, got.edge_no, got.data, want.data, want.flow, want.desc_edge,
                          grant_difference(got.data, want.data, want.care)));
        end
        if (latency < 6) begin
          error($sformatf("channel %0d grant at edge %0d came %0d cycles after its descriptor", c, got.edge_no, latency));
        end else if (got.previous_edge <= want.desc_edge + 5) begin
          // Uncontended grants leave at the first ready edge from D+6
          int due;
          due = want.desc_edge + 6;
          while (due < got.edge_no && !ready_history[c][due % HISTORY]) due++;
          if (due != got.edge_no) begin
            error($sformatf("channel %0d grant of the descriptor at edge %0d left at edge %0d, due at %0d",
                            c, want.desc_edge, got.edge_no, due));
          end
        end
        if (latency > worst_latency) worst_latency = latency;
      end
    endfunction

    function string grant_difference(bit [31:0] got, bit [31:0] want, bit [31:0] care);
      string text;
      text = "";
      if (got[13:0] != want[13:0]) text = {text, $sformatf("length %0d/%0d ", got[13:0], want[13:0])};
      if (got[21:14] != want[21:14]) text = {text, $sformatf("queue %0d/%0d ", got[21:14], want[21:14])};
      if (got[23:22] != want[23:22]) text = {text, $sformatf("profile %0d/%0d ", got[23:22], want[23:22])};
      if (care[24] && got[24] != want[24]) text = {text, $sformatf("conforming %0d/%0d ", got[24], want[24])};
      if (got[31:25] != want[31:25]) text = {text, $sformatf("sequence %0d/%0d ", got[31:25], want[31:25])};
      return text;
    endfunction

    function int outstanding_grants();
      int total;
      total = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        expected_fifo want_fifo;
        want_fifo = expected[c];
        total += want_fifo.items.size();
      end
      return total;
    endfunction

    function int unexplained_grants();
      int total;
      total = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        observed_fifo got_fifo;
        got_fifo = observed[c];
        total += got_fifo.items.size();
      end
      return total;
    endfunction

  endclass

endpackage
