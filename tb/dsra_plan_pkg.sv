// Jacamar-DSRA testbench tables

package dsra_plan_pkg;
  import dsra_model_pkg::*;

  // Flows and queues kept for probes
  localparam int PROBE_GROUP = 31;
  localparam int LAST_PROBE_FLOW = 1022;
  localparam int TIMER_PROBE_FLOW = 1023;
  localparam int TIMER_PROBE_QUEUE = 1;
  localparam int SINGLE_FLOW = 1020;

  // Random traffic keeps to queues from here up
  localparam int TRAFFIC_QUEUE_LOW = 150;

  typedef int int_queue_t [$];

  // What the testbench means to write into the tables, by bank number
  class traffic_plan;
    int         queues;
    int         last_queue;
    bit [31:0]  steer [2][FLOWS];
    bit [23:0]  mask [2][GROUPS];
    bit [127:0] rows [6][256];
    int         row_sum [6][256];
    bit [31:0]  cfg [MAX_QUEUES];
    int         shift;
    int         traffic_flows [$];
    int         traffic_queues [$];
    int         special_flows [$];
    int         special_queues [$];
    int         sub_bands [3][2];
    int         probe_sub_band;

    function new();
      queues = MAX_QUEUES;
      last_queue = MAX_QUEUES - 1;
      shift = 0;
      probe_sub_band = 0;
      for (int b = 0; b < 2; b++) begin
        for (int f = 0; f < FLOWS; f++) steer[b][f] = 0;
        for (int g = 0; g < GROUPS; g++) mask[b][g] = 0;
      end
      for (int m = 0; m < 6; m++) begin
        for (int r = 0; r < 256; r++) begin
          rows[m][r] = 0;
          row_sum[m][r] = 0;
        end
      end
      for (int q = 0; q < MAX_QUEUES; q++) cfg[q] = 0;
      for (int c = 0; c < 3; c++) begin
        sub_bands[c][0] = 0;
        sub_bands[c][1] = 4;
      end
    endfunction

    // Fill a bit-loading row with random nibbles no larger than top
    function void random_row(int macro_no, int row, int top);
      bit [127:0] bits;
      int sum;
      sum = 0;
      for (int i = 0; i < 32; i++) begin
        bits[4 * i +: 4] = 4'($urandom_range(top));
        sum += bits[4 * i +: 4];
      end
      rows[macro_no][row] = bits;
      row_sum[macro_no][row] = sum;
    endfunction

    // Fill a bit-loading row with random nibbles from low to high
    function void ranged_row(int macro_no, int row, int low, int high);
      bit [127:0] bits;
      int sum;
      sum = 0;
      for (int i = 0; i < 32; i++) begin
        bits[4 * i +: 4] = 4'($urandom_range(high, low));
        sum += bits[4 * i +: 4];
      end
      rows[macro_no][row] = bits;
      row_sum[macro_no][row] = sum;
    endfunction

    // Load every row, a sub-band at a time, some sub-bands left at zero
    function void random_bit_loading(int zero_percent);
      for (int m = 0; m < 6; m++) begin
        for (int half = 0; half < 2; half++) begin
          for (int s = 0; s < 8; s++) begin
            int low;
            int high;
            high = $urandom_range(99) < zero_percent ? 0 : $urandom_range(15, 1);
            low = $urandom_range(high);
            for (int r = 16 * s; r < 16 * s + 16; r++) ranged_row(m, 128 * half + r, low, high);
          end
        end
      end
    endfunction

    function void fixed_row(int macro_no, int row, int value);
      for (int i = 0; i < 32; i++) rows[macro_no][row][4 * i +: 4] = 4'(value);
      row_sum[macro_no][row] = 32 * value;
    endfunction

    function int capacity(bit mask_bank, int g, int p, int c);
      int sum;
      sum = 0;
      for (int r = 0; r < 128; r++) begin
        if (mask[mask_bank][g][8 * c + r / 16]) sum += row_sum[2 * c + p / 2][128 * (p % 2) + r];
      end
      return sum;
    endfunction

    function longint total(bit mask_bank, bit [31:0] queue_config);
      longint sum;
      sum = 0;
      for (int c = 0; c < 3; c++) begin
        if (queue_config[5 + c]) sum += capacity(mask_bank, queue_config[4:0], queue_config[8 + 2 * c +: 2], c);
      end
      return sum;
    endfunction

    function int allowance(bit mask_bank, bit [31:0] queue_config, int shift_value);
      return int'((total(mask_bank, queue_config) * queue_config[21:14]) >> shift_value);
    endfunction

    // Weight that brings a queue's allowance near a target
    function int weight_for(bit mask_bank, bit [31:0] queue_config, int shift_value, int target);
      longint sum;
      int weight;
      sum = total(mask_bank, queue_config);
      if (sum == 0) return 1;
      weight = int'((longint'(target) << shift_value) / sum);
      if (weight < 1) weight = 1;
      if (weight > 255) weight = 255;
      return weight;
    endfunction

    function bit [23:0] random_mask();
      bit [23:0] value;
      value = 0;
      while (value == 0) begin
        for (int c = 0; c < 3; c++) begin
          for (int i = 0; i < 2; i++) if ($urandom_range(99) < 45) value[8 * c + sub_bands[c][i]] = 1;
        end
      end
      return value;
    endfunction

    // Pick one to three sub-bands on each channel, leaving a channel empty at the given rate
    function bit [23:0] sparse_mask(int empty_percent);
      bit [23:0] value;
      value = 0;
      for (int c = 0; c < 3; c++) begin
        if ($urandom_range(99) < empty_percent) continue;
        for (int k = $urandom_range(3, 1); k > 0; k--) value[8 * c + $urandom_range(7)] = 1;
      end
      return value;
    endfunction

    function bit [31:0] random_entry(int group_count);
      int q;
      q = $urandom_range(99) < 60 ? traffic_queues[$urandom_range(traffic_queues.size() - 1)]
                                  : TRAFFIC_QUEUE_LOW + $urandom_range(queues - 2 - TRAFFIC_QUEUE_LOW);
      return steer_entry(1, $urandom_range(group_count - 1), q, 3'($urandom_range(1, 7)),
                         2'($urandom), 2'($urandom), 2'($urandom));
    endfunction

    // Pick the flows, queues, masks and bit loading of both banks
    function void make_traffic(int flow_count, int group_count, int queue_count);
      traffic_flows.delete();
      traffic_queues.delete();
      special_flows.delete();
      special_queues.delete();
      shift = 4;
      for (int c = 0; c < 3; c++) begin
        sub_bands[c][0] = $urandom_range(3);
        sub_bands[c][1] = 4 + $urandom_range(3);
      end
      probe_sub_band = sub_bands[0][0];

      // Queues with a configuration
      while (traffic_queues.size() < queue_count) begin
        int q;
        bit fresh;
        q = TRAFFIC_QUEUE_LOW + $urandom_range(queues - 2 - TRAFFIC_QUEUE_LOW);
        fresh = 1;
        foreach (traffic_queues[i]) if (traffic_queues[i] == q) fresh = 0;
        if (fresh) traffic_queues.push_back(q);
      end
      foreach (traffic_queues[i]) begin
        cfg[traffic_queues[i]] = queue_cfg($urandom_range(group_count - 1), 3'($urandom_range(1, 7)),
                                           6'($urandom), $urandom_range(1, 255));
      end

      // Masks of both banks
      for (int b = 0; b < 2; b++) begin
        for (int g = 0; g < GROUPS; g++) mask[b][g] = 0;
        for (int g = 0; g < group_count; g++) mask[b][g] = random_mask();
        mask[b][PROBE_GROUP] = 24'(1) << probe_sub_band;
      end

      // Bit loading of the sub-bands in use
      for (int c = 0; c < 3; c++) begin
        for (int i = 0; i < 2; i++) begin
          for (int p = 0; p < 4; p++) begin
            for (int r = 16 * sub_bands[c][i]; r < 16 * sub_bands[c][i] + 16; r++) begin
              random_row(2 * c + p / 2, 128 * (p % 2) + r, 15);
            end
          end
        end
      end

      // Flows, differing between the banks
      for (int f = 0; f < flow_count; f++) begin
        traffic_flows.push_back(f);
        for (int b = 0; b < 2; b++) steer[b][f] = random_entry(group_count);
      end
      for (int b = 0; b < 2; b++) begin
        steer[b][LAST_PROBE_FLOW] = steer_entry(1, PROBE_GROUP, last_queue, 3'b001, 0, 0, 0);
        steer[b][TIMER_PROBE_FLOW] = steer_entry(1, PROBE_GROUP, TIMER_PROBE_QUEUE, 3'b001, 0, 0, 0);
        steer[b][SINGLE_FLOW] = steer_entry(1, PROBE_GROUP, traffic_queues[0], 3'b001, 0, 0, 0);
      end
    endfunction

    // Can a flow be granted in a bank, whatever the pending flags
    function bit grantable(bit bank, int flow);
      bit [31:0] entry;
      int g;
      entry = steer[bank][flow];
      if (!entry[0] || entry[31:23] != 0 || entry[13:6] >= queues) return 0;
      g = entry[5:1];
      for (int c = 0; c < 3; c++) begin
        if (entry[14 + c] && mask[bank][g][8 * c +: 8] != 0 && capacity(bank, g, entry[17 + 2 * c +: 2], c) != 0) return 1;
      end
      return 0;
    endfunction

    function int_queue_t grantable_flows(bit bank);
      int_queue_t flows;
      foreach (traffic_flows[i]) if (grantable(bank, traffic_flows[i])) flows.push_back(traffic_flows[i]);
      return flows;
    endfunction

    function int_queue_t grantable_both();
      int_queue_t flows;
      foreach (traffic_flows[i]) begin
        if (grantable(0, traffic_flows[i]) && grantable(1, traffic_flows[i])) flows.push_back(traffic_flows[i]);
      end
      return flows;
    endfunction

    // Every flow the tables must hold
    function int_queue_t all_flows();
      int_queue_t flows;
      flows = traffic_flows;
      flows.push_back(LAST_PROBE_FLOW);
      flows.push_back(TIMER_PROBE_FLOW);
      flows.push_back(SINGLE_FLOW);
      foreach (special_flows[i]) flows.push_back(special_flows[i]);
      return flows;
    endfunction
  endclass

endpackage
