// Jacamar-DSRA top-level testbench

module tb_jacamar_dsra;
  import dsra_model_pkg::*;
  import dsra_plan_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_TIMEOUT = 400;


  // Flows and queues of single cases, away from the random traffic queues
  localparam int WINDOW_FLOW = 900;
  localparam int MOVE_FLOW = 920;
  localparam int MOVE_QUEUE = 100;
  localparam int SWAP_FLOW = 940;
  localparam int SWAP_QUEUE = 120;
  localparam int CAP_FLOW = 950;
  localparam int CAP_QUEUE = 130;
  localparam int ERR_FLOW = 960;
  localparam int BAD_FLOW = 980;
  localparam int QUEUE_FLOW = 0;
  localparam int FOUND_FLOW = 512;
  localparam int EVERY_SHIFT = 3;
  localparam string COUNTER_NAMES [8] = '{"ACCEPTED", "DROP_PARITY", "DROP_INVALID", "DROP_UNUSABLE",
                                          "GRANTS0", "GRANTS1", "GRANTS2", "MALFORMED"};
  localparam int WINDOW_QUEUES [7] = '{20, 40, 60, 80, 50, 51, 70};
  localparam bit [15:0] UNMAPPED [12] = '{16'h0005, 16'h0006, 16'h0007, 16'h0010, 16'h00ff, 16'h0fff,
                                          16'h1100, 16'h1fff, 16'h2100, 16'h3000, 16'h8000, 16'hffff};

  // Clocks, resets and ports
  real  period_ns;
  logic clk;
  logic ring_clk;
  logic scan_clk;
  logic rst_n;
  logic ring_rst_n;

  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic [2:0]   gnt_valid;
  logic [2:0]   gnt_ready;
  logic [31:0]  gnt0_data;
  logic [31:0]  gnt1_data;
  logic [31:0]  gnt2_data;
  logic         upd_valid;
  logic         upd_ready;
  logic         upd_first;
  logic [63:0]  upd_data;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic         ring_in_first;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic         ring_out_first;
  logic [31:0]  ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         bist_mode;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;

  jacamar_dsra dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .gnt0_valid     (gnt_valid[0]),
    .gnt0_ready     (gnt_ready[0]),
    .gnt0_data      (gnt0_data),
    .gnt1_valid     (gnt_valid[1]),
    .gnt1_ready     (gnt_ready[1]),
    .gnt1_data      (gnt1_data),
    .gnt2_valid     (gnt_valid[2]),
    .gnt2_ready     (gnt_ready[2]),
    .gnt2_data      (gnt2_data),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_first      (upd_first),
    .upd_data       (upd_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // Tables the testbench means to write, and the bank the update port sees
  traffic_plan plan;
  bit          bench_bank;
  bit          bench_armed;

  // Grants kept for checks of single cases
  typedef struct {
    int        channel;
    int        edge_no;
    bit [31:0] data;
  } grant_record_t;

  grant_record_t grant_log [$];

  dsra_model model;
  string     test;
  int        seed;
  int        queues;
  int        last_queue;

  // ---------------------------------------------------------------------------
  // Core domain engine

  int  cycle;
  bit  core_checks;
  bit  core_in_reset;
  int  core_reset_edge;
  int  core_release_edge;
  int  ready_low_edge;
  bit  check_desc_ready;

  // values of the DUT outputs in the current cycle
  bit          seen_desc_ready;
  bit          seen_upd_ready;
  bit   [2:0]  seen_gnt_valid;
  bit   [31:0] seen_gnt_data [3];
  bit   [31:0] seen_gnt_unknown [3];
  bit   [2:0]  hold_pending;
  bit   [31:0] hold_data [3];

  // descriptor source
  typedef struct {
    bit           valid;
    logic [127:0] data;
  } desc_slot_t;

  desc_slot_t   desc_queue [$];
  logic [127:0] desc_timed [int];
  bit           desc_is_timed;
  bit           desc_junk;
  int           desc_total;
  int           window_count;
  bit           window_open;
  int           last_probe_edges [$];
  bit           last_probe_conforming [$];

  // update source
  typedef struct {
    bit        first;
    bit [63:0] data;
  } beat_t;

  beat_t upd_queue [$];
  beat_t upd_timed [int];
  bit    upd_is_timed;
  int    command_edge;
  bit    command_open;
  int    commands_seen;

  // grant sinks
  int ready_mode [3];
  int ready_percent [3];
  int grant_previous_edge [3];
  int grants_seen [3];

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  function automatic bit [31:0] gnt_data_of(int c);
    case (c)
      0: return gnt0_data;
      1: return gnt1_data;
      default: return gnt2_data;
    endcase
  endfunction

  // Bits that are unknown in a four-state simulation
  function automatic bit [31:0] unknown_bits(logic [31:0] value);
    bit [31:0] mask;
    for (int i = 0; i < 32; i++) mask[i] = $isunknown(value[i]);
    return mask;
  endfunction

  function automatic bit is_command(bit first, bit [63:0] data);
    return first && (data[63:60] == OP_PROFILE || data[63:60] == OP_SWITCH) && data[59:0] == 0;
  endfunction

  // Transfers at the edge just passed
  task automatic core_resolve(output bit desc_taken, output bit upd_taken);
    bit accepting;
    grant_record_t record;
    accepting = core_checks && !core_in_reset;
    desc_taken = desc_valid && seen_desc_ready;
    upd_taken = upd_valid && seen_upd_ready;
    if (desc_taken && accepting) begin
      model.desc_accepted(cycle, desc_data);
      desc_total++;
      if (window_open) window_count++;
      if (desc_data[9:0] == LAST_PROBE_FLOW && ^desc_data == 0) last_probe_edges.push_back(cycle);
    end
    if (upd_taken && accepting) begin
      model.update_beat(cycle, upd_first, upd_data);
      if (is_command(upd_first, upd_data)) begin
        command_edge = cycle;
        command_open = 1;
        commands_seen++;
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (seen_gnt_valid[c] && gnt_ready[c] && accepting) begin
        model.grant_observed(c, seen_gnt_data[c], seen_gnt_unknown[c], cycle, grant_previous_edge[c]);
        grant_previous_edge[c] = cycle;
        grants_seen[c]++;
        if (seen_gnt_data[c][21:14] == last_queue[7:0]) last_probe_conforming.push_back(seen_gnt_data[c][24]);
        record.channel = c;
        record.edge_no = cycle;
        record.data = seen_gnt_data[c];
        grant_log.push_back(record);
      end
    end
    model.ready_sample(cycle, gnt_ready);
  endtask

  // Sample and judge the outputs of the new cycle
  task automatic core_sample();
    bit judged;
    bit in_reset;
    judged = core_checks && !core_in_reset;
    in_reset = core_checks && core_in_reset && cycle > core_reset_edge;

    for (int c = 0; c < 3; c++) begin
      hold_pending[c] = seen_gnt_valid[c] && !gnt_ready[c] && judged;
      hold_data[c] = seen_gnt_data[c];
    end
    seen_desc_ready = desc_ready === 1'b1;
    seen_upd_ready = upd_ready === 1'b1;
    for (int c = 0; c < 3; c++) begin
      seen_gnt_valid[c] = gnt_valid[c] === 1'b1;
      seen_gnt_data[c] = gnt_data_of(c);
      seen_gnt_unknown[c] = unknown_bits(gnt_data_of(c));
    end

    // Check for unknown control outputs
    if (judged || in_reset) begin
      if ($isunknown({desc_ready, upd_ready, gnt_valid, bist_done, bist_fail})) begin
        model.error($sformatf("[%0d] control output unknown: desc_ready %b upd_ready %b gnt_valid %b bist_done %b bist_fail %b",
                              cycle, desc_ready, upd_ready, gnt_valid, bist_done, bist_fail));
      end
    end

    // Check that valid grants are held until taken
    if (judged) begin
      for (int c = 0; c < 3; c++) begin
        if (hold_pending[c] && (!seen_gnt_valid[c] || seen_gnt_data[c] != hold_data[c])) begin
          model.error($sformatf("[%0d] gnt%0d changed before it was taken (%h to %b/%h)",
                                cycle, c, hold_data[c], seen_gnt_valid[c], seen_gnt_data[c]));
        end
      end
    end

    // Check the core reset
    if (in_reset) begin
      if (seen_desc_ready || seen_upd_ready || seen_gnt_valid != 0) begin
        model.error($sformatf("[%0d] core in reset, but desc_ready %b upd_ready %b gnt_valid %b",
                              cycle, seen_desc_ready, seen_upd_ready, seen_gnt_valid));
      end
    end

    // Check the update port's ready
    if (judged && cycle >= core_release_edge + 5 && bist_mode == 0) begin
      int busy_end;
      busy_end = command_edge + SWEEP_OFFSET + queues - 2;
      if (command_open && cycle >= command_edge && cycle <= busy_end) begin
        if (seen_upd_ready) model.error($sformatf("[%0d] upd_ready is 1 during the command run of edge %0d", cycle, command_edge));
      end else if (!command_open || cycle >= busy_end + 4) begin
        if (!seen_upd_ready) begin
          model.error($sformatf("[%0d] upd_ready is 0 with no command run (last command at edge %0d)", cycle, command_edge));
        end
      end
    end

    // Check the descriptor port's ready while every channel takes grants
    if (judged && check_desc_ready && bist_mode == 0 && cycle >= core_release_edge + 5 && ready_low_edge <= core_release_edge) begin
      if (!seen_desc_ready) model.error($sformatf("[%0d] desc_ready is 0 although every gntN_ready has been 1", cycle));
    end
  endtask

  // Drive inputs for the next edge
  task automatic core_drive(bit desc_taken, bit upd_taken);
    int stale;
    if (desc_valid && (desc_taken || desc_is_timed)) begin
      if (!desc_taken && !core_in_reset) begin
        model.error($sformatf("[%0d] timed descriptor was not taken at its edge", cycle));
      end
      desc_valid = 0;
      desc_is_timed = 0;
    end
    if (desc_timed.size() > 0 && desc_timed.first(stale) && stale <= cycle) begin
      model.error($sformatf("[%0d] descriptor timed for edge %0d could not be presented", cycle, stale));
      desc_timed.delete(stale);
    end
    if (!desc_valid) begin
      if (desc_timed.exists(cycle + 1)) begin
        desc_valid = 1;
        desc_data = desc_timed[cycle + 1];
        desc_is_timed = 1;
        desc_timed.delete(cycle + 1);
      end else if (desc_queue.size() > 0) begin
        desc_slot_t slot;
        slot = desc_queue.pop_front();
        if (slot.valid) begin
          desc_valid = 1;
          desc_data = slot.data;
        end
      end
      if (!desc_valid && desc_junk) desc_data = {$urandom, $urandom, $urandom, $urandom};
    end

    if (upd_valid && (upd_taken || upd_is_timed)) begin
      if (!upd_taken && !core_in_reset) begin
        model.error($sformatf("[%0d] timed update beat was not taken at its edge", cycle));
      end
      upd_valid = 0;
      upd_is_timed = 0;
    end
    if (upd_timed.size() > 0 && upd_timed.first(stale) && stale <= cycle) begin
      model.error($sformatf("[%0d] update beat timed for edge %0d could not be presented", cycle, stale));
      upd_timed.delete(stale);
    end
    if (!upd_valid) begin
      if (upd_timed.exists(cycle + 1)) begin
        upd_valid = 1;
        upd_first = upd_timed[cycle + 1].first;
        upd_data = upd_timed[cycle + 1].data;
        upd_is_timed = 1;
        upd_timed.delete(cycle + 1);
      end else if (upd_queue.size() > 0) begin
        beat_t beat;
        beat = upd_queue.pop_front();
        upd_valid = 1;
        upd_first = beat.first;
        upd_data = beat.data;
      end
    end

    for (int c = 0; c < 3; c++) begin
      case (ready_mode[c])
        READY_ALWAYS: gnt_ready[c] = 1;
        READY_RANDOM: gnt_ready[c] = $urandom_range(99) < ready_percent[c];
        default: gnt_ready[c] = 0;
      endcase
    end
    if (gnt_ready != 3'b111) ready_low_edge = cycle + 1;
  endtask

  task automatic core_engine();
    bit desc_taken;
    bit upd_taken;
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns / 4);
      core_resolve(desc_taken, upd_taken);
      core_sample();
      core_drive(desc_taken, upd_taken);
      model.advance(cycle);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring domain engine and ring master

  int  ring_cycle;
  bit  ring_checks;
  bit  ring_in_reset;
  int  ring_reset_edge;
  bit  ring_out_random;
  bit  ring_out_hold;

  bit        seen_ring_in_ready;
  bit        seen_ring_out_valid;
  bit        seen_ring_out_first;
  bit [31:0] seen_ring_out_data;
  bit [31:0] seen_ring_out_unknown;
  bit        ring_hold_pending;
  bit [32:0] ring_hold_beat;

  typedef struct {
    bit        first;
    bit [31:0] data;
  } ring_beat_t;

  typedef struct {
    bit [31:0] header;
    bit [31:0] data;
    bit [31:0] unknown;
    int        edge_no;
  } ring_frame_t;

  ring_beat_t  ring_tx [$];
  ring_frame_t ring_rx [$];
  bit          rx_have_header;
  bit [31:0]   rx_header;
  int          ring_tag;
  int          ring_beats_sent;
  int          ring_resets;

  task automatic ring_engine();
    bit judged;
    bit in_reset;
    bit in_taken;
    bit out_taken;
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      #(RING_PERIOD_NS / 4);
      judged = ring_checks && !ring_in_reset;
      in_reset = ring_checks && ring_in_reset && ring_cycle > ring_reset_edge;

      // Resolve the transfers of the edge just passed
      in_taken = ring_in_valid && seen_ring_in_ready;
      out_taken = seen_ring_out_valid && ring_out_ready;
      if (out_taken && judged) receive_ring_beat(seen_ring_out_first, seen_ring_out_data, seen_ring_out_unknown);

      // Sample the new cycle
      ring_hold_pending = seen_ring_out_valid && !ring_out_ready && judged;
      ring_hold_beat = {seen_ring_out_first, seen_ring_out_data};
      seen_ring_in_ready = ring_in_ready === 1'b1;
      seen_ring_out_valid = ring_out_valid === 1'b1;
      seen_ring_out_first = ring_out_first === 1'b1;
      seen_ring_out_data = ring_out_data;
      seen_ring_out_unknown = unknown_bits(ring_out_data);
      if ((judged || in_reset) && $isunknown({ring_in_ready, ring_out_valid})) begin
        model.error($sformatf("ring control output unknown: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
      end
      if (judged && ring_out_valid === 1'b1 && ($isunknown(ring_out_first) || (ring_out_first === 1'b1 && $isunknown(ring_out_data)))) begin
        model.error($sformatf("[%0d] ring_out header unknown while valid: %b %h", cycle, ring_out_first, ring_out_data));
      end
      if (ring_hold_pending && (!seen_ring_out_valid || {seen_ring_out_first, seen_ring_out_data} != ring_hold_beat)) begin
        model.error($sformatf("ring_out beat %h changed before it was taken", ring_hold_beat));
      end
      if (in_reset && (seen_ring_in_ready || seen_ring_out_valid)) begin
        model.error($sformatf("ring node in reset, but ring_in_ready %b ring_out_valid %b", seen_ring_in_ready, seen_ring_out_valid));
      end

      // Drive the next beat
      if (ring_in_valid && in_taken) begin
        ring_in_valid = 0;
        ring_beats_sent++;
        void'(ring_tx.pop_front());
      end
      if (!ring_in_valid && ring_tx.size() > 0) begin
        ring_in_valid = 1;
        ring_in_first = ring_tx[0].first;
        ring_in_data = ring_tx[0].data;
      end
      ring_out_ready = ring_out_hold ? 1'b0 : ring_out_random ? $urandom_range(99) < 60 : 1'b1;
    end
  endtask

  // Assemble frames leaving the node
  function automatic void receive_ring_beat(bit first, bit [31:0] data, bit [31:0] unknown);
    if (first) begin
      if (rx_have_header) model.error($sformatf("ring frame %h cut by a new first beat", rx_header));
      rx_have_header = 1;
      rx_header = data;
    end else if (!rx_have_header) begin
      model.error($sformatf("ring_out beat %h without a header", data));
    end else begin
      ring_frame_t frame;
      frame.header = rx_header;
      frame.data = data;
      frame.unknown = unknown;
      frame.edge_no = cycle;
      ring_rx.push_back(frame);
      rx_have_header = 0;
    end
  endfunction

  // Queue one raw beat
  function automatic void ring_push(bit first, bit [31:0] data);
    ring_beat_t beat;
    beat.first = first;
    beat.data = data;
    ring_tx.push_back(beat);
  endfunction

  // Requests for the ring master, served one at a time. Callers only post and
  // wait, so that the simulator does not copy the master into every caller.
  typedef struct {
    bit        raw;
    bit        write;
    bit [15:0] addr;
    bit [31:0] data;
    bit [31:0] header;
    int        issued;
  } ring_request_t;

  typedef struct {
    ring_frame_t frame;
    bit          lost;
    bit          cut;
  } ring_result_t;

  ring_request_t ring_requests [$];
  ring_result_t  ring_results [int];
  int            ring_posted;
  int            ring_served;

  function automatic int post_ring(bit raw, bit write, bit [15:0] addr, bit [31:0] data, bit [31:0] header);
    ring_request_t request;
    request.raw = raw;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.issued = cycle;
    ring_tag = (ring_tag + 1) % 32;
    request.header = raw ? header : {addr, 5'(ring_tag), 1'b0, 1'b0, write, 8'd0};
    ring_requests.push_back(request);
    ring_posted++;
    return ring_posted;
  endfunction

  // Send each frame and wait for the frame that comes back; a ring reset loses it
  task automatic ring_master();
    ring_request_t request;
    ring_result_t result;
    int waited;
    int resets;
    forever begin
      while (ring_requests.size() == 0) @(negedge ring_clk);
      request = ring_requests.pop_front();
      resets = ring_resets;
      ring_push(1, request.header);
      ring_push(0, request.data);
      waited = 0;
      while (ring_rx.size() == 0 && waited < RING_TIMEOUT && !(ring_resets != resets && !ring_in_reset)) begin
        @(negedge ring_clk);
        waited++;
      end
      result.lost = ring_rx.size() == 0;
      result.cut = result.lost && ring_resets != resets;
      if (result.lost) begin
        result.frame.header = 0;
        result.frame.data = 0;
        result.frame.unknown = 0;
        result.frame.edge_no = cycle;
      end else begin
        result.frame = ring_rx.pop_front();
      end
      if (!request.raw) judge_ring_answer(request, result);
      ring_served++;
      ring_results[ring_served] = result;
    end
  endtask

  // Check an answer to a register access, and tell the model of writes
  function automatic void judge_ring_answer(ring_request_t request, ring_result_t result);
    bit [31:0] header;
    header = result.frame.header;
    if (result.cut) begin
      $display("[%0d] ring access of %h lost to a ring reset", cycle, request.addr);
      return;
    end
    if (result.lost) begin
      model.error($sformatf("ring access of %h got no answer", request.addr));
      return;
    end
    if (header != (request.header | 32'h0000_0200 | (header & 32'h0000_0400))) begin
      model.error($sformatf("ring answer header %h to request %h", header, request.header));
    end
    if (header[10] && result.frame.data != 0 && !request.write) begin
      model.error($sformatf("ring read of %h failed with data %h", request.addr, result.frame.data));
    end
    if (!header[10] && request.write && result.frame.data != request.data) begin
      model.error($sformatf("ring write of %h answered with data %h, not %h", request.addr, result.frame.data, request.data));
    end
    if (!header[10] && request.write) model.register_write(result.frame.edge_no, request.addr, request.data, request.issued);
  endfunction

  function automatic ring_result_t take_ring_result(int id);
    ring_result_t result;
    result = ring_results[id];
    ring_results.delete(id);
    return result;
  endfunction

  // Send one raw frame and return the frame that comes back
  task automatic ring_frame(input bit [31:0] header, input bit [31:0] data, output ring_frame_t reply, output bit lost);
    int id;
    ring_result_t result;
    id = post_ring(1, 0, 0, data, header);
    while (ring_served < id) @(negedge ring_clk);
    result = take_ring_result(id);
    reply = result.frame;
    lost = result.lost;
  endtask

  // One register access through the ring
  task automatic ring_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                             output bit error_flag, output bit [31:0] rdata);
    int id;
    ring_result_t result;
    id = post_ring(0, write, addr, wdata, 0);
    while (ring_served < id) @(negedge ring_clk);
    result = take_ring_result(id);
    error_flag = result.lost || result.frame.header[10];
    rdata = result.lost ? 32'b0 : result.frame.data;
  endtask

  task automatic ring_write(input bit [15:0] addr, input bit [31:0] data);
    bit error_flag;
    bit [31:0] rdata;
    ring_access(1, addr, data, error_flag, rdata);
    if (error_flag) report_refusal(1, addr, data);
  endtask

  task automatic ring_read(input bit [15:0] addr, output bit [31:0] data);
    bit error_flag;
    ring_access(0, addr, 0, error_flag, data);
    if (error_flag) report_refusal(0, addr, 0);
  endtask

  function automatic void report_refusal(bit write, bit [15:0] addr, bit [31:0] data);
    if (write) model.error($sformatf("ring write of %h to %h answered with an error", data, addr));
    else model.error($sformatf("ring read of %h answered with an error", addr));
  endfunction

  // Read a register and compare it with the model at a quiet moment
  task automatic ring_check(input bit [15:0] addr, input string name);
    int id;
    ring_result_t result;
    id = post_ring(0, 0, addr, 0, 0);
    while (ring_served < id) @(negedge ring_clk);
    result = take_ring_result(id);
    compare_register(addr, result, name);
  endtask

  function automatic void compare_register(bit [15:0] addr, ring_result_t result, string name);
    bit [31:0] want;
    bit [31:0] care;
    if (result.lost || result.frame.header[10]) begin
      report_refusal(0, addr, 0);
      return;
    end
    model.flush();
    model.register_read(addr, want, care);
    if ((result.frame.data & care) != (want & care) || (result.frame.unknown & care) != 0) begin
      model.error($sformatf("%s (%h) reads %h (unknown bits %h), expected %h (bits %h)",
                            name, addr, result.frame.data, result.frame.unknown, want, care));
    end
  endfunction

  // An access that must be refused, changing nothing
  task automatic ring_refused(input bit write, input bit [15:0] addr, input bit [31:0] wdata);
    bit error_flag;
    bit [31:0] rdata;
    ring_access(write, addr, wdata, error_flag, rdata);
    judge_refusal(write, addr, error_flag, rdata);
  endtask

  function automatic void judge_refusal(bit write, bit [15:0] addr, bit error_flag, bit [31:0] rdata);
    if (!error_flag) model.error($sformatf("ring access of %h (write %0d) was not refused", addr, write));
    if (!write && rdata != 0) model.error($sformatf("refused read of %h returned %h", addr, rdata));
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 0;
    core_in_reset = 1;
    core_reset_edge = cycle;
    command_open = 0;
    model.core_reset(cycle);
    bench_bank = 0;
    bench_armed = 0;
    for (int c = 0; c < 3; c++) grant_previous_edge[c] = -1000;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1;
    core_in_reset = 0;
    core_release_edge = cycle;
    ready_low_edge = gnt_ready != 3'b111 ? cycle : -1000;
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert();
    repeat (cycles) @(negedge clk);
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 0;
    ring_in_reset = 1;
    ring_reset_edge = ring_cycle;
    ring_resets++;
    rx_have_header = 0;
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_in_reset = 0;
  endtask

  task automatic ring_reset(int cycles);
    ring_reset_assert();
    repeat (cycles) @(negedge ring_clk);
    ring_reset_release();
  endtask

  // ---------------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_edge(int edge_no);
    while (cycle < edge_no) @(negedge clk);
  endtask

  // Wait for every queued descriptor and update beat to leave
  task automatic wait_sources_empty(int limit);
    int waited;
    waited = 0;
    while ((desc_queue.size() > 0 || desc_timed.size() > 0 || desc_valid || upd_queue.size() > 0 ||
            upd_timed.size() > 0 || upd_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) report_stall("descriptors or update beats", limit);
  endtask

  function automatic void report_stall(string what, int limit);
    model.error($sformatf("[%0d] %s still waiting after %0d cycles", cycle, what, limit));
  endfunction

  task automatic wait_updates_sent(int limit);
    int waited;
    waited = 0;
    while ((upd_queue.size() > 0 || upd_timed.size() > 0 || upd_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) report_stall("update beats", limit);
  endtask

  // Wait until every predicted grant has been seen
  task automatic quiesce();
    int waited;
    wait_sources_empty(400000);
    wait_cycles(LAG + 12);
    model.flush();
    waited = 0;
    while (model.outstanding_grants() > 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check_grants_done();
  endtask

  function automatic void check_grants_done();
    if (model.outstanding_grants() > 0) begin
      model.error($sformatf("[%0d] %0d predicted grants never came", cycle, model.outstanding_grants()));
    end
    if (model.unexplained_grants() > 0) begin
      model.error($sformatf("[%0d] %0d grants came that no descriptor explains", cycle, model.unexplained_grants()));
    end
  endfunction

  // Wait for the update port to accept the next command, and return its edge
  task automatic wait_command(output int a);
    int previous_count;
    int waited;
    previous_count = commands_seen;
    waited = 0;
    while (commands_seen == previous_count && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (commands_seen == previous_count) model.error("a command was never accepted");
    a = command_edge;
  endtask

  // Wait until the command run has ended and the update port is ready again
  task automatic wait_run_end();
    int limit;
    limit = command_edge + SWEEP_OFFSET + queues + 8;
    while (command_open && !(cycle > command_edge + 2 && seen_upd_ready) && cycle < limit) @(negedge clk);
    wait_cycles(2);
  endtask

  // Count registers against the model
  task automatic check_counters();
    quiesce();
    for (int i = 0; i < 8; i++) ring_check(REG_ACCEPTED + 16'(i), COUNTER_NAMES[i]);
    report_counters();
  endtask

  function automatic void report_counters();
    $display("[%0d] counters: accepted %0d, dropped %0d/%0d/%0d (parity/invalid/unusable), grants %0d/%0d/%0d, malformed %0d",
             cycle, model.counter[0], model.counter[1], model.counter[2], model.counter[3],
             model.counter[4], model.counter[5], model.counter[6], model.counter[7]);
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptors and update messages

  function automatic logic [127:0] descriptor(int flow, int length, bit bad_parity);
    bit [102:0] tag;
    tag = {$urandom, $urandom, $urandom, $urandom};
    return make_descriptor(flow, length, tag, bad_parity);
  endfunction

  function automatic void push_desc(int flow, int length);
    desc_slot_t slot;
    slot.valid = 1;
    slot.data = descriptor(flow, length, 0);
    desc_queue.push_back(slot);
  endfunction

  function automatic void push_bad_parity(int flow, int length);
    desc_slot_t slot;
    slot.valid = 1;
    slot.data = descriptor(flow, length, 1);
    desc_queue.push_back(slot);
  endfunction

  function automatic void push_gap(int count);
    desc_slot_t slot;
    slot.valid = 0;
    slot.data = 0;
    for (int i = 0; i < count; i++) desc_queue.push_back(slot);
  endfunction

  function automatic void time_desc(int edge_no, int flow, int length);
    desc_timed[edge_no] = descriptor(flow, length, 0);
  endfunction

  function automatic void push_beat(bit first, bit [63:0] data);
    beat_t beat;
    beat.first = first;
    beat.data = data;
    upd_queue.push_back(beat);
  endfunction

  function automatic void time_beat(int edge_no, bit first, bit [63:0] data);
    beat_t beat;
    beat.first = first;
    beat.data = data;
    upd_timed[edge_no] = beat;
  endfunction

  function automatic bit [63:0] header(bit [3:0] opcode, bit [59:0] fields);
    return {opcode, fields};
  endfunction

  function automatic void send_steer_row(int row);
    push_beat(1, header(OP_STEER, 60'(row)));
    push_beat(0, {plan.steer[!bench_bank][2 * row + 1], plan.steer[!bench_bank][2 * row]});
  endfunction

  // Write the shadow rows that hold the given flows
  function automatic void send_flows(int flows[$]);
    bit sent [512];
    for (int r = 0; r < 512; r++) sent[r] = 0;
    foreach (flows[i]) begin
      if (!sent[flows[i] / 2]) begin
        send_steer_row(flows[i] / 2);
        sent[flows[i] / 2] = 1;
      end
    end
  endfunction

  function automatic void send_mask(int group);
    push_beat(1, header(OP_MASK, {31'b0, plan.mask[!bench_bank][group], 5'(group)}));
  endfunction

  function automatic void send_row(int macro_no, int row);
    push_beat(1, header(OP_BITLOAD, {49'b0, 8'(row), 3'(macro_no)}));
    push_beat(0, plan.rows[macro_no][row][63:0]);
    push_beat(0, plan.rows[macro_no][row][127:64]);
  endfunction

  function automatic void send_arm();
    push_beat(1, header(OP_ARM, 0));
    bench_armed = 1;
  endfunction

  function automatic void send_switch();
    push_beat(1, header(OP_SWITCH, 0));
    if (bench_armed) bench_bank = !bench_bank;
    bench_armed = 0;
  endfunction

  function automatic void send_profile_update();
    push_beat(1, header(OP_PROFILE, 0));
  endfunction

  task automatic write_cfg(int q, bit [31:0] cfg);
    plan.cfg[q] = cfg;
    ring_write(REG_QUEUE_CFG + 16'(q), cfg);
  endtask

  task automatic write_shift(int value);
    plan.shift = value;
    ring_write(REG_SHIFT, value);
  endtask

  // Send every bit-loading row of the given sub-bands, all four profiles
  function automatic void send_sub_band_rows(int channel, int sub_band);
    for (int p = 0; p < 4; p++) begin
      for (int r = 16 * sub_band; r < 16 * sub_band + 16; r++) begin
        send_row(2 * channel + p / 2, 128 * (p % 2) + r);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Standard traffic configuration

  // Configure queues, load bank 1 and switch to it, then load bank 0 as the shadow
  task automatic load_traffic();
    int flows [$];
    int a;
    flows = plan.all_flows();
    $display("[%0d] loading %0d flows, %0d queues and the bit loading of %0d sub-bands",
             cycle, flows.size(), plan.traffic_queues.size() + plan.special_queues.size() + 2,
             6);

    fork
      begin
        write_shift(plan.shift);
        foreach (plan.traffic_queues[i]) write_cfg(plan.traffic_queues[i], plan.cfg[plan.traffic_queues[i]]);
        foreach (plan.special_queues[i]) write_cfg(plan.special_queues[i], plan.cfg[plan.special_queues[i]]);
        write_probe_cfg(TIMER_PROBE_QUEUE);
        write_probe_cfg(last_queue);
      end
      begin
        send_flows(flows);
        for (int g = 0; g < GROUPS; g++) send_mask(g);
        for (int c = 0; c < 3; c++) for (int i = 0; i < 2; i++) send_sub_band_rows(c, plan.sub_bands[c][i]);
        wait_sources_empty(20000);
      end
    join

    send_arm();
    send_switch();
    wait_command(a);
    $display("[%0d] switch to bank 1 accepted at edge %0d", cycle, a);
    send_flows(flows);
    for (int g = 0; g < GROUPS; g++) send_mask(g);
    wait_run_end();
    wait_sources_empty(20000);
    $display("[%0d] both banks loaded", cycle);
  endtask

  // Probe queues: one channel, an allowance near 8,000
  task automatic write_probe_cfg(int q);
    bit [31:0] cfg;
    cfg = queue_cfg(PROBE_GROUP, 3'b001, 6'b0, 0);
    cfg[21:14] = 8'(plan.weight_for(1, cfg, plan.shift, 8000));
    write_cfg(q, cfg);
  endtask

  // Read every capacity row against the model
  task automatic check_every_capacity();
    for (int row = 0; row < 128; row++) begin
      ring_check(REG_CAPACITY + 16'(2 * row), $sformatf("CAPACITY row %0d low", row));
      ring_check(REG_CAPACITY + 16'(2 * row + 1), $sformatf("CAPACITY row %0d high", row));
    end
  endtask

  // Read capacity rows of some groups against the model
  task automatic check_capacities(int groups[$]);
    foreach (groups[i]) begin
      for (int p = 0; p < 4; p++) begin
        ring_check(REG_CAPACITY + 16'(2 * (4 * groups[i] + p)), $sformatf("CAPACITY group %0d profile %0d low", groups[i], p));
        ring_check(REG_CAPACITY + 16'(2 * (4 * groups[i] + p) + 1), $sformatf("CAPACITY group %0d profile %0d high", groups[i], p));
      end
    end
  endtask

  function automatic int_queue_t conformance_of(int q);
    int_queue_t bits;
    foreach (grant_log[i]) if (grant_log[i].data[21:14] == q[7:0]) bits.push_back(grant_log[i].data[24]);
    return bits;
  endfunction

  function automatic void expect_conformance(int q, bit first, bit second, string name);
    int_queue_t bits;
    bits = conformance_of(q);
    if (bits.size() != 2 || bits[0] != first || bits[1] != second) begin
      model.error($sformatf("%s: queue %0d grants conforming %p, expected '{%0d, %0d}", name, q, bits, first, second));
    end else begin
      $display("[%0d] %s: queue %0d conforming %0d then %0d", cycle, name, q, first, second);
    end
  endfunction

  // Charge a fresh window up to its allowance, then one byte more
  function automatic void fill_to_allowance(int flow, int allowance);
    int left;
    left = allowance;
    while (left >= 16383) begin
      push_desc(flow, 16383);
      left -= 16383;
    end
    if (left > 0) push_desc(flow, left);
    push_desc(flow, 1);
  endfunction

  // Check that every grant of a filled queue conforms but the last
  function automatic void expect_filled(int q);
    int_queue_t bits;
    bit good;
    bits = conformance_of(q);
    good = bits.size() > 0 && bits[bits.size() - 1] == 0;
    for (int k = 0; k + 1 < bits.size(); k++) if (!bits[k]) good = 0;
    if (!good) model.error($sformatf("queue %0d did not stay within its allowance exactly: %p", q, bits));
  endfunction

  function automatic void expect_fill(bit with_shift);
    for (int i = 0; i < 6; i++) begin
      if (i == 3 && !with_shift) continue;
      expect_filled(CAP_QUEUE + i);
    end
    grant_log.delete();
  endfunction

  // Check the last queue's sweep write seen by the probe
  function automatic void check_last_queue(int a, string name);
    int w;
    w = last_queue_window_edge();
    if (w < 0) begin
      model.error($sformatf("%s: the last queue never started a new window", name));
    end else begin
      $display("[%0d] %s: last allowance written %0d cycles after edge %0d", cycle, name, w - a, a);
      if (w - a != SWEEP_OFFSET + queues - 1) begin
        model.error($sformatf("%s: last allowance written after %0d cycles, not %0d", name, w - a, SWEEP_OFFSET + queues - 1));
      end
    end
  endfunction

  // Random update messages for the shadow bank and the bit loading
  task automatic random_updates(ref bit stop);
    while (!stop) begin
      int choice;
      while (upd_queue.size() > 6 && !stop) @(negedge clk);
      choice = $urandom_range(99);
      if (choice < 35) begin
        int f;
        f = plan.traffic_flows[$urandom_range(plan.traffic_flows.size() - 1)];
        plan.steer[!bench_bank][f] = plan.random_entry(8);
        send_steer_row(f / 2);
      end else if (choice < 55) begin
        int g;
        g = $urandom_range(7);
        plan.mask[!bench_bank][g] = plan.random_mask();
        send_mask(g);
      end else if (choice < 75) begin
        int c;
        int r;
        int p;
        c = $urandom_range(2);
        p = $urandom_range(3);
        r = 16 * plan.sub_bands[c][$urandom_range(1)] + $urandom_range(15);
        plan.random_row(2 * c + p / 2, 128 * (p % 2) + r, 15);
        send_row(2 * c + p / 2, 128 * (p % 2) + r);
      end else if (choice < 82) begin
        send_arm();
      end else if (choice < 88) begin
        send_switch();
      end else if (choice < 93) begin
        send_profile_update();
      end else if (choice < 97) begin
        push_beat(0, {$urandom, $urandom});
      end else begin
        push_beat(1, header(4'(7 + $urandom_range(8)), 0));
      end
      wait_cycles($urandom_range(40));
    end
  endtask

  // Random reads of registers whose contents the plan fixes
  task automatic random_ring_reads(ref bit stop);
    while (!stop) begin
      bit [31:0] data;
      bit [31:0] want;
      int q;
      case ($urandom_range(3))
        0: begin
          ring_read(REG_INFO, data);
          want = {16'h0D5A, 16'(queues)};
        end
        1: begin
          ring_read(REG_SHIFT, data);
          want = plan.shift;
        end
        2: begin
          ring_read(REG_TIMER, data);
          want = 0;
        end
        default: begin
          q = plan.traffic_queues[$urandom_range(plan.traffic_queues.size() - 1)];
          ring_read(REG_QUEUE_CFG + 16'(q), data);
          want = plan.cfg[q];
        end
      endcase
      if (data != want) model.error($sformatf("[%0d] register read %h during traffic, expected %h", cycle, data, want));
      wait_cycles($urandom_range(100));
    end
  endtask

  task automatic ring_tx_wait_header();
    int start;
    start = ring_beats_sent;
    while (ring_beats_sent < start + 1) @(negedge ring_clk);
  endtask

  task automatic ring_tx_wait_empty();
    int start;
    start = ring_beats_sent;
    while (ring_beats_sent < start + 2) @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Traffic generator

  localparam int GEN_OFF = 0;
  localparam int GEN_FULL = 1;
  localparam int GEN_QUARTER = 2;
  localparam int GEN_TIMER_PROBE = 3;
  localparam int GEN_RANDOM = 4;
  localparam int GEN_PARITY = 5;
  localparam int GEN_SATURATE = 6;

  int gen_mode;
  int gen_flows [$];
  int saturate_left;
  int gen_previous_flow;
  int probe_length;
  int timer_period;
  int last_probe_from;
  int last_probe_to;
  int last_probe_length;
  int last_probe_writes [$];

  function automatic int random_length();
    case ($urandom_range(9))
      0: return 0;
      1: return 16383;
      2: return $urandom_range(16);
      default: return $urandom_range(16383);
    endcase
  endfunction

  // Choose the flows of the generator
  function automatic void use_flows(int flows[$]);
    gen_flows = flows;
    gen_previous_flow = -1;
  endfunction

  function automatic int random_flow();
    if (gen_previous_flow >= 0 && $urandom_range(99) < 30) return gen_previous_flow;
    gen_previous_flow = gen_flows[$urandom_range(gen_flows.size() - 1)];
    return gen_previous_flow;
  endfunction

  // Keep the descriptor queue topped up in the chosen pattern
  task automatic generator();
    forever begin
      @(negedge clk);
      case (gen_mode)
        GEN_FULL: begin
          while (desc_queue.size() < 2) begin
            if (cycle + desc_queue.size() >= last_probe_from && cycle + desc_queue.size() <= last_probe_to) begin
              push_desc(LAST_PROBE_FLOW, last_probe_length);
            end else begin
              push_desc(random_flow(), random_length());
            end
          end
        end
        GEN_QUARTER: begin
          while (desc_queue.size() < 4) begin
            push_desc(random_flow(), random_length());
            push_gap(3);
          end
        end
        GEN_TIMER_PROBE: begin
          while (desc_queue.size() < 2) begin
            if (near_last_write(cycle + desc_queue.size())) push_desc(LAST_PROBE_FLOW, last_probe_length);
            else push_desc(TIMER_PROBE_FLOW, probe_length);
          end
        end
        GEN_RANDOM: begin
          while (desc_queue.size() < 2) begin
            int choice;
            choice = $urandom_range(99);
            if (choice < 85) push_desc(random_flow(), random_length());
            else if (choice < 90) push_bad_parity(random_flow(), random_length());
            else push_gap($urandom_range(1, 4));
          end
        end
        GEN_PARITY: begin
          while (desc_queue.size() < 2) push_bad_parity($urandom_range(1023), random_length());
        end
        GEN_SATURATE: begin
          while (desc_queue.size() < 2 && saturate_left > 0) begin
            push_desc(ERR_FLOW + 8, 16383);
            saturate_left--;
            if (saturate_left % 65536 == 0) $display("[%0d] %0d descriptors left to saturate", cycle, saturate_left);
          end
        end
        default: ;
      endcase
    end
  endtask

  // Probe the last queue around its sweep write
  task automatic arm_last_queue_probe(int a);
    bit [31:0] value;
    bit known;
    int w;
    wait_cycles(LAG + 2);
    model.predicted_allowance(last_queue, value, known);
    if (!known || value == 0 || value > 32765) begin
      model.error($sformatf("bench: last queue allowance %0d (known %0d) is no use as a probe", value, known));
    end
    last_probe_length = value > 16383 ? 16383 : int'(value);
    w = a + SWEEP_OFFSET + queues - 1;
    last_probe_edges.delete();
    last_probe_conforming.delete();
    last_probe_from = w - 16;
    last_probe_to = w + 6;
  endtask

  function automatic int last_queue_window_edge();
    for (int k = 1; k < last_probe_edges.size() && k < last_probe_conforming.size(); k++) begin
      if (last_probe_conforming[k] && !last_probe_conforming[k - 1] && last_probe_edges[k] == last_probe_edges[k - 1] + 1) begin
        return last_probe_edges[k] + 3;
      end
    end
    return -1;
  endfunction

  // Is the timer probe on the last queue at this edge, which it is from 10
  // edges before each write in last_probe_writes to 6 edges after
  function automatic bit near_last_write(int edge_no);
    foreach (last_probe_writes[i]) begin
      if (edge_no >= last_probe_writes[i] - 10 && edge_no <= last_probe_writes[i] + 6) return 1;
    end
    return 0;
  endfunction

  // Edges at which a probe queue's window opened, from the conforming probe
  // grants that follow a probe grant on the edge before. A grant at edge G
  // left its descriptor at G - 6, which saw the flag written at G - 3.
  function automatic int_queue_t probe_windows(int q, int from_edge);
    int_queue_t windows;
    int previous;
    previous = -1000;
    foreach (grant_log[i]) begin
      if (grant_log[i].data[21:14] != q[7:0]) continue;
      if (grant_log[i].data[24] && grant_log[i].edge_no == previous + 1 && grant_log[i].edge_no - 3 >= from_edge) begin
        windows.push_back(grant_log[i].edge_no - 3);
      end
      previous = grant_log[i].edge_no;
    end
    return windows;
  endfunction

  // Set the timer while a profile update runs, so that counting starts at the
  // run's end, then charge the probe queue on every cycle through some sweeps
  task automatic run_timer(int period, int sweeps);
    bit [31:0] value;
    bit known;
    int a;
    int waited;
    int windows;

    // Write TIMER during the run
    send_profile_update();
    wait_command(a);
    wait_until_edge(a + COMMAND_RUN_FROM);
    ring_write(REG_TIMER, period);
    timer_period = period;
    $display("[%0d] timer set to %0d cycles during the run of edge %0d", cycle, period, a);
    wait_until_edge(a + LAG + 2);
    model.predicted_allowance(TIMER_PROBE_QUEUE, value, known);
    if (!known || value == 0 || value > 32765) begin
      model.error($sformatf("bench: timer probe allowance %0d (known %0d) is no use", value, known));
    end
    probe_length = value > 16383 ? 16383 : int'(value);
    model.predicted_allowance(last_queue, value, known);
    if (!known || value == 0 || value > 32765) begin
      model.error($sformatf("bench: last queue allowance %0d (known %0d) is no use as a timer probe", value, known));
    end
    last_probe_length = value > 16383 ? 16383 : int'(value);
    last_probe_writes.delete();
    wait_run_end();

    // Probe until the sweeps are due and their grants are judged
    grant_log.delete();
    gen_mode = GEN_TIMER_PROBE;
    waited = 0;
    while (model.timer_sweeps < sweeps && waited < sweeps * (period + queues + 200)) begin
      @(negedge clk);
      waited++;
    end
    if (model.timer_sweeps < sweeps) begin
      model.error($sformatf("[%0d] only %0d of %0d timer sweeps due", cycle, model.timer_sweeps, sweeps));
    end
    wait_until_edge(model.last_timer_start + TIMER_SWEEP_OFFSET + (TIMER_PROBE_QUEUE | 1) + LAG + 8);

    // Count the windows that the probe saw open after its first grant
    windows = probe_windows(TIMER_PROBE_QUEUE, 0).size();
    $display("[%0d] probe length %0d saw %0d new windows for %0d timer sweeps", cycle, probe_length, windows, model.timer_sweeps);
    if (windows != model.timer_sweeps) begin
      model.error($sformatf("timer probe saw %0d new windows, for %0d timer sweeps", windows, model.timer_sweeps));
    end
    grant_log.delete();
  endtask

  // Windows that queue q should see open when a timer sweep starts at edge E
  // and a command at A, with the next timer sweep at edge next. A timer sweep
  // that started by A + 1 writes q only before A + 2.
  function automatic int_queue_t collision_windows(int q, int e, int a, int next);
    int_queue_t want;
    int timer_write;
    timer_write = e + TIMER_SWEEP_OFFSET + (q | 1);
    if (e < a + COMMAND_RUN_FROM && timer_write < a + COMMAND_RUN_FROM) want.push_back(timer_write);
    want.push_back(a + SWEEP_OFFSET + (q | 1));
    want.push_back(next + TIMER_SWEEP_OFFSET + (q | 1));
    return want;
  endfunction

  // Compare the windows that a probe queue saw with those expected
  function automatic void compare_windows(string name, int q, int from_edge, int a, int_queue_t want);
    int_queue_t seen;
    seen = probe_windows(q, from_edge);
    if (edges_after(seen, a) != edges_after(want, a)) begin
      model.error($sformatf("%s: queue %0d windows opened at %s, expected at %s", name, q, edges_after(seen, a), edges_after(want, a)));
    end else begin
      $display("[%0d] %s: command at edge %0d, queue %0d windows opened at %s", cycle, name, a, q, edges_after(seen, a));
    end
  endfunction

  // Time a profile update at edge A so that the count reaches TIMER at edge
  // A + offset, with the probe running, and check where the probe queues'
  // windows open. With probe_last_queue set, the probe also charges the last
  // queue around each of its writes.
  task automatic timer_collision(int offset, string name, bit probe_last_queue = 0);
    int start_edge;
    int e;
    int a;
    int accepted;
    int next;
    int sweep_end;
    int counted;
    int done_edge;
    int_queue_t want_probe_queue;
    int_queue_t want_last_queue;

    // Place the command against the next timer sweep
    start_edge = cycle;
    model.flush();
    e = model.next_timer_start();
    a = e - offset;
    if (e < 0 || a < cycle + 4) begin
      model.error($sformatf("[%0d] %s: timer sweep due at edge %0d, too soon to place a command", cycle, name, e));
      return;
    end

    // The count resumes after the command run with what it had at A + 2
    sweep_end = e + TIMER_RUN_TO + queues;
    if (offset > COMMAND_RUN_FROM) counted = timer_period - (offset - COMMAND_RUN_FROM);
    else if (offset == COMMAND_RUN_FROM || sweep_end + 1 >= a + COMMAND_RUN_FROM) counted = 0;
    else counted = a + COMMAND_RUN_FROM - (sweep_end + 1);
    next = a + COMMAND_RUN_TO + queues + 1 + timer_period - counted;
    want_probe_queue = collision_windows(TIMER_PROBE_QUEUE, e, a, next);
    want_last_queue = collision_windows(last_queue, e, a, next);
    done_edge = want_probe_queue[want_probe_queue.size() - 1];

    // Charge the last queue around its writes, the dropped one included
    if (probe_last_queue) begin
      last_probe_writes = {e + TIMER_SWEEP_OFFSET + (last_queue | 1),
                           a + SWEEP_OFFSET + (last_queue | 1),
                           next + TIMER_SWEEP_OFFSET + (last_queue | 1)};
      if (last_probe_writes[0] - 10 < cycle + 4) begin
        model.error($sformatf("[%0d] %s: last queue write due at edge %0d, too soon to probe", cycle, name, last_probe_writes[0]));
      end
      done_edge = want_last_queue[want_last_queue.size() - 1];
    end

    // Send the command
    grant_log.delete();
    time_beat(a, 1, header(OP_PROFILE, 0));
    wait_command(accepted);
    if (accepted != a) model.error($sformatf("%s: profile update accepted at edge %0d, not %0d", name, accepted, a));

    // Compare the windows once the next timer sweep's grants are in
    wait_until_edge(done_edge + LAG + 8);
    compare_windows(name, TIMER_PROBE_QUEUE, start_edge, a, want_probe_queue);
    if (probe_last_queue) compare_windows(name, last_queue, start_edge, a, want_last_queue);
    last_probe_writes.delete();
  endtask

  // Edges counted from A, for messages
  function automatic string edges_after(int_queue_t edges, int a);
    string text;
    if (edges.size() == 0) return "none";
    text = "";
    foreach (edges[i]) begin
      if (i > 0) text = {text, ", "};
      text = {text, edges[i] < a ? $sformatf("A-%0d", a - edges[i]) : $sformatf("A+%0d", edges[i] - a)};
    end
    return text;
  endfunction

  // Rewrite TIMER with the value it holds while a count goes on
  task automatic rewrite_timer();
    wait_until_edge(model.last_timer_start + TIMER_RUN_TO + queues + 40);
    ring_write(REG_TIMER, timer_period);
    $display("[%0d] TIMER rewritten with %0d in the middle of a count", cycle, timer_period);
  endtask

  // Commands that meet the timer in each phase
  task automatic timer_collisions();
    timer_collision(-1, "count reaches TIMER at A-1");
    timer_collision(0, "count reaches TIMER at A");
    timer_collision(1, "count reaches TIMER at A+1");
    timer_collision(2, "count reaches TIMER at A+2");
    timer_collision(3, "count reaches TIMER at A+3");
    rewrite_timer();
    timer_collision(-TIMER_SWEEP_OFFSET, "timer sweep's first write at A+1");
    timer_collision(1 - TIMER_SWEEP_OFFSET, "timer sweep's first write at A+2");

    // Last write of a timer sweep, to the last queue
    timer_collision(3 - (TIMER_RUN_TO + queues + 1), "timer sweep's last write at A+3", 1);
    timer_collision(2 - (TIMER_RUN_TO + queues + 1), "timer sweep's last write at A+2", 1);
    timer_collision(1 - (TIMER_RUN_TO + queues + 1), "timer sweep's last write at A+1", 1);
    timer_collision(-(TIMER_RUN_TO + queues + 1), "timer sweep's last write at A", 1);
  endtask

  // Stop the timer in the gap after the next sweep
  task automatic stop_timer();
    model.flush();
    wait_until_edge(model.next_timer_start() + TIMER_RUN_TO + queues + 20);
    ring_write(REG_TIMER, 0);
    $display("[%0d] timer stopped", cycle);
    wait_cycles(40);
    gen_mode = GEN_OFF;
    wait_sources_empty(100);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  `include "tb_jacamar_dsra_tests.svh"

  // ---------------------------------------------------------------------------
  // Main

  function automatic int watchdog_cycles();
    case (test)
      "errors": return 400000;
      "capacity": return 400000;
      default: return 120000;
    endcase
  endfunction

  task automatic watchdog(int limit);
    wait_cycles(limit);
    $display("ERROR: watchdog, test %s still running after %0d cycles", test, limit);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();
    plan = new();

    clk = 0;
    ring_clk = 0;
    scan_clk = 0;
    rst_n = 1;
    ring_rst_n = 1;
    desc_valid = 0;
    desc_data = 0;
    gnt_ready = 3'b111;
    upd_valid = 0;
    upd_first = 0;
    upd_data = 0;
    ring_in_valid = 0;
    ring_in_first = 0;
    ring_in_data = 0;
    ring_out_ready = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    bist_mode = 0;
    bist_start = 0;

    // Give each reset pin a falling edge before the first clock edge. From a
    // random start state a pin that is simply low from time 0 clears no
    // synchronizer until a clock edge arrives.
    #(0.1);
    rst_n = 0;
    ring_rst_n = 0;

    cycle = 0;
    ring_cycle = 0;
    core_checks = 0;
    ring_checks = 0;
    core_in_reset = 1;
    ring_in_reset = 1;
    core_reset_edge = 0;
    core_release_edge = 0;
    ring_reset_edge = 0;
    ready_low_edge = -1000;
    check_desc_ready = 1;
    seen_desc_ready = 0;
    seen_upd_ready = 0;
    seen_gnt_valid = 0;
    hold_pending = 0;
    desc_is_timed = 0;
    desc_junk = 0;
    desc_total = 0;
    window_count = 0;
    window_open = 0;
    upd_is_timed = 0;
    command_edge = -100000;
    command_open = 0;
    commands_seen = 0;
    for (int c = 0; c < 3; c++) begin
      ready_mode[c] = READY_ALWAYS;
      ready_percent[c] = 100;
      grant_previous_edge[c] = -1000;
      grants_seen[c] = 0;
      seen_gnt_data[c] = 0;
      seen_gnt_unknown[c] = 0;
      hold_data[c] = 0;
    end
    seen_ring_in_ready = 0;
    seen_ring_out_valid = 0;
    seen_ring_out_first = 0;
    seen_ring_out_data = 0;
    ring_hold_pending = 0;
    ring_hold_beat = 0;
    rx_have_header = 0;
    rx_header = 0;
    ring_tag = 0;
    ring_out_random = 0;
    ring_out_hold = 0;
    ring_beats_sent = 0;
    ring_resets = 0;
    ring_posted = 0;
    ring_served = 0;
    saturate_left = 0;
    bench_bank = 0;
    bench_armed = 0;
    gen_mode = GEN_OFF;
    gen_previous_flow = -1;
    probe_length = 0;
    timer_period = 0;
    last_probe_from = -1;
    last_probe_to = -1;
    last_probe_length = 0;
    queues = MAX_QUEUES;
    last_queue = MAX_QUEUES - 1;

    fork
      forever #(period_ns / 2) clk = ~clk;
      begin
        #(3.3);
        forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
      end
      begin
        #(1.1);
        forever #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;
      end
      core_engine();
      ring_engine();
      ring_master();
      generator();
      watchdog(watchdog_cycles());
    join_none

    $display("test %s, seed %0d, clock period %0.3f ns", test, seed, period_ns);
    start_up();
    run_test();
    finish_test();
  end

  // Reset both domains together and learn the queue count
  task automatic start_up();
    bit [31:0] info;
    fork
      begin
        repeat (80) @(negedge clk);
      end
      begin
        repeat (10) @(negedge ring_clk);
        ring_reset_release();
      end
    join
    core_reset_release();
    core_checks = 1;
    ring_checks = 1;
    wait_cycles(8);
    ring_read(REG_INFO, info);
    if (info[31:16] != 16'h0D5A || info[15:0] == 0 || info[15:0] > 256) begin
      model.error($sformatf("INFO reads %h", info));
    end else begin
      queues = info[15:0];
      last_queue = queues - 1;
      model.queues = queues;
      plan.queues = queues;
      plan.last_queue = last_queue;
    end
    $display("[%0d] out of reset, INFO %h, %0d queues", cycle, info, queues);
  endtask

  // Each run stands in a fork of its own, so that the simulator builds it as a
  // separate routine and not as one very large one.
  task automatic run_test();
    case (test)
      "workload": fork test_workload(); join
      "quarter": fork test_quarter(); join
      "idle": fork test_idle(); join
      "resets": fork test_resets(); join
      "errors": fork test_errors(); join
      "backpressure": fork test_backpressure(); join
      "windows": fork test_windows(); join
      "switch": fork test_switch(); join
      "capacity": fork test_capacity(); join
      "bist", "bist_fault": fork test_bist(); join
      "random": fork test_random(); join
      default: model.error($sformatf("unknown test %s", test));
    endcase
  endtask

  task automatic finish_test();
    check_counters();
    $display("[%0d] %0d descriptors accepted, %0d grants checked, worst latency %0d cycles",
             cycle, desc_total, model.grants_checked, model.worst_latency);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
