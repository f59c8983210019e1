// Credit engine

module dsra_credit_engine
  import dsra_pkg::*;
#(
  parameter int QUEUES = 256
) (
  input  logic                                             clk,
  input  logic                                             rst,
  input  logic                                             test_mode,
  input  logic                                             scan_en,

  // descriptors from steering
  input  steer_result_t                                    steer,
  input  logic [1:0][GROUPS-1:0][CHANNELS-1:0]             chan_has_subband,
  input  logic [GROUPS-1:0][PROFILES-1:0][CHANNELS-1:0]    capacity_found,
  input  logic [1:0]                                       recalc_pending,

  // sweep
  input  logic                                             sweep_start,
  input  logic                                             sweep_abort,
  output logic                                             sweep_done,
  output logic [4:0]                                       sweep_group,
  input  logic [PROFILES-1:0][CHANNELS-1:0][CAP_WIDTH-1:0] sweep_capacity,
  input  logic [3:0]                                       quantum_shift,

  // queue configuration
  input  logic                                             qcfg_write,
  input  logic [7:0]                                       qcfg_queue,
  input  queue_cfg_t                                       qcfg_wdata,
  input  logic                                             qcfg_read_request,
  output logic                                             qcfg_read_ack,
  output queue_cfg_t                                       qcfg_rdata,

  // grants
  output logic [CHANNELS-1:0]                              gnt_valid,
  input  logic [CHANNELS-1:0]                              gnt_ready,
  output logic [CHANNELS-1:0][31:0]                        gnt_data,
  output logic                                             desc_ready_next,

  // event counts
  output logic                                             count_parity,
  output logic                                             count_invalid,
  output logic                                             count_unusable,
  output logic [CHANNELS-1:0]                              count_grant,

  output logic                                             busy,

  // memory BIST
  input  bist_req_t                                        bist_req,
  output logic [1:0]                                       bist_mismatch
);

  localparam int GRANT_DEPTH = 8;
  localparam int HISTORY = 5;

  // descriptor in cycle 4
  typedef struct packed {
    logic                valid;
    logic                grant;
    logic                drop_parity;
    logic                drop_invalid;
    logic                drop_unusable;
    logic [7:0]          queue;
    logic [4:0]          group;
    logic [CHANNELS-1:0] usable;
    logic [5:0]          profile;
    logic [13:0]         length;
    logic [3:0]          base_select;
    logic                row_forward;
    logic                allowance_forward;
    logic [31:0]         allowance;
  } charge_t;

  typedef struct packed {
    logic [QUEUES-1:0]           window;
    logic [GROUPS-1:0][1:0]      pointer;
    logic [CHANNELS-1:0][6:0]    serial;
    logic [HISTORY-1:0]          history;
    charge_t                     charge;
    logic [63:0]                 written_row;
    logic [CHANNELS-1:0]         granted;
    logic                        read_ack;
    logic                        read_served;
    queue_cfg_t                  read_data;
  } registers_t;

  localparam registers_t RESET = '{window: '1, history: '1, default: '0};

  registers_t r;
  registers_t rin;

  // queue state macros
  logic        state_read;
  logic [6:0]  state_row;
  logic [63:0] granted_rdata;
  logic [63:0] allowance_rdata;
  logic        granted_write;
  logic [63:0] granted_wdata;

  // sweep
  logic        sweep_reading;
  logic [7:0]  sweep_queue;
  logic        sweep_write;
  logic [6:0]  sweep_row;
  logic [63:0] sweep_data;
  logic        sweep_busy;

  // queue configuration port
  logic [7:0]  config_read_queue;
  queue_cfg_t  config_read_data;

  // grant queues
  logic [CHANNELS-1:0]       push;
  logic [31:0]               push_data;
  logic [CHANNELS-1:0][3:0]  queue_count;
  logic [CHANNELS-1:0]       queue_busy;

  always_comb begin
    registers_t          v;
    logic [CHANNELS-1:0] usable;
    logic                candidate;
    logic                charge;
    logic                window_set;
    logic                row_forward;
    logic                allowance_forward;
    logic [31:0]         base;
    logic [32:0]         sum;
    logic [31:0]         updated;
    logic [63:0]         stored_row;
    logic [31:0]         allowance;
    logic [33:0]         margin;
    logic [1:0]          pointer;
    logic [1:0]          chosen;
    grant_t              word;
    logic [3:0]          in_flight;

    v = r;

    // descriptor cycle 3

    // find the usable channels
    for (int c = 0; c < CHANNELS; c++) begin
      usable[c] = steer.chan_en[c]
                & chan_has_subband[steer.bank][steer.group][c]
                & (capacity_found[steer.group][steer.profile[2*c +: 2]][c] | recalc_pending[steer.bank]);
    end

    // sort out the drops
    candidate = steer.valid & ~steer.parity_error & ~steer.invalid;
    charge = candidate & (|usable);
    v.charge.valid = steer.valid;
    v.charge.grant = charge;
    v.charge.drop_parity = steer.valid & steer.parity_error;
    v.charge.drop_invalid = steer.valid & ~steer.parity_error & steer.invalid;
    v.charge.drop_unusable = candidate & ~(|usable);

    // Read the queue state row for every descriptor that passed parity and
    // steering. Leaving the usable channels out keeps the macro clock gate
    // enable short, and a read changes nothing.
    state_read = candidate;
    state_row = steer.queue[7:1];

    // read the window flag
    window_set = 1'b0;
    if (32'(steer.queue) < QUEUES) begin
      window_set = r.window[steer.queue];
    end

    // The granted macro gives unknown data when the row read at D+4 is the
    // one written at that edge, so take the whole row written then instead.
    // The base select is decoded here to keep the loop after the macro short.
    // The fields load without waiting for the usable channels, which only
    // the grant bit needs.
    row_forward = r.charge.grant & (r.charge.queue[7:1] == steer.queue[7:1]);
    if (candidate) begin
      v.charge.queue = steer.queue;
      v.charge.group = steer.group;
      v.charge.usable = usable;
      v.charge.profile = steer.profile;
      v.charge.length = steer.length;
      v.charge.row_forward = row_forward;
      v.charge.base_select[0] = ~window_set & ~row_forward & ~steer.queue[0];
      v.charge.base_select[1] = ~window_set & ~row_forward & steer.queue[0];
      v.charge.base_select[2] = ~window_set & row_forward & ~steer.queue[0];
      v.charge.base_select[3] = ~window_set & row_forward & steer.queue[0];
    end

    // take the allowance that the sweep writes at the read edge
    allowance_forward = sweep_write & (sweep_row == steer.queue[7:1]);
    if (candidate) begin
      v.charge.allowance_forward = allowance_forward;
    end
    if (candidate && allowance_forward) begin
      v.charge.allowance = steer.queue[0] ? sweep_data[63:32] : sweep_data[31:0];
    end

    // Set the flags of the swept pair, else clear the flag of a grant. The
    // set wins over a clear at the same edge.
    for (int q = 0; q < QUEUES; q++) begin
      if (sweep_write && sweep_row == 7'(q / 2)) begin
        v.window[q] = 1'b1;
      end else if (candidate && steer.queue == 8'(q)) begin
        v.window[q] = r.window[q] & ~(|usable);
      end
    end

    // descriptor cycle 4

    // select the base count
    stored_row = r.charge.row_forward ? r.written_row : granted_rdata;
    base = ({32{r.charge.base_select[0]}} & granted_rdata[31:0])
         | ({32{r.charge.base_select[1]}} & granted_rdata[63:32])
         | ({32{r.charge.base_select[2]}} & r.written_row[31:0])
         | ({32{r.charge.base_select[3]}} & r.written_row[63:32]);

    // add the length and saturate
    sum = {1'b0, base} + 33'(r.charge.length);
    updated = sum[32] ? '1 : sum[31:0];

    // merge the new count into its row
    granted_wdata = r.charge.queue[0] ? {updated, stored_row[31:0]} : {stored_row[63:32], updated};
    granted_write = r.charge.grant;
    if (r.charge.grant) begin
      v.written_row = granted_wdata;
    end

    // Compare the unsaturated sum with the allowance, beside the add rather
    // than after it. The two differ only above any allowance that a sweep
    // can write.
    allowance = r.charge.queue[0] ? allowance_rdata[63:32] : allowance_rdata[31:0];
    if (r.charge.allowance_forward) begin
      allowance = r.charge.allowance;
    end
    margin = {2'b00, allowance} - {2'b00, base} - 34'(r.charge.length);

    // choose the first usable channel from the group pointer on
    pointer = r.pointer[r.charge.group];
    chosen = '0;
    for (int step = CHANNELS - 1; step >= 0; step--) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (r.charge.usable[c] && pointer == 2'((c + CHANNELS - step) % CHANNELS)) begin
          chosen = 2'(c);
        end
      end
    end
    if (r.charge.grant) begin
      v.pointer[r.charge.group] = chosen == 2'(CHANNELS - 1) ? '0 : chosen + 1'b1;
    end

    // build the grant word
    word.length = r.charge.length;
    word.queue = r.charge.queue;
    word.profile = '0;
    word.conforming = ~margin[33];
    word.seq = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      push[c] = r.charge.grant & (chosen == 2'(c));
      if (chosen == 2'(c)) begin
        word.profile = r.charge.profile[2*c +: 2];
        word.seq = r.serial[c];
      end
      if (push[c]) begin
        v.serial[c] = r.serial[c] + 1'b1;
      end
    end
    push_data = word;
    v.granted = push;

    // Count every descriptor that may still reach a grant queue: the one in
    // cycle 4, one for each of the last five edges at which ready was
    // offered (cycles 0 to 3 and the next transfer), and the one that this
    // ready admits.
    in_flight = 4'd1 + 4'(r.charge.grant);
    for (int step = 0; step < HISTORY; step++) begin
      in_flight = in_flight + 4'(r.history[step]);
    end
    desc_ready_next = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (5'(queue_count[c]) + 5'(in_flight) > 5'(GRANT_DEPTH)) begin
        desc_ready_next = 1'b0;
      end
    end
    v.history = {r.history[HISTORY-2:0], desc_ready_next};

    // serve a configuration read while the sweep leaves the port free
    config_read_queue = sweep_reading ? sweep_queue : qcfg_queue;
    v.read_ack = 1'b0;
    if (qcfg_read_request && !r.read_served && !sweep_reading) begin
      v.read_ack = 1'b1;
      v.read_served = 1'b1;
      v.read_data = config_read_data;
    end
    if (!qcfg_read_request) begin
      v.read_served = 1'b0;
    end

    rin = v;
  end

  assign count_parity = r.charge.drop_parity;
  assign count_invalid = r.charge.drop_invalid;
  assign count_unusable = r.charge.drop_unusable;
  assign count_grant = r.granted;
  assign qcfg_read_ack = r.read_ack;
  assign qcfg_rdata = r.read_data;

  // The ready history also needs edges until it is all ones, because a
  // frozen history with a zero in it would undercount after the next wake.
  assign busy = r.charge.valid | (|r.granted) | (|queue_busy) | sweep_busy
              | r.read_ack | r.read_served | ~(&r.history);

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= RESET;
    end else begin
      r <= rin;
    end
  end

  // queue state
  dsra_regfile_128x64 u_granted (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ren           (state_read),
    .raddr         (state_row),
    .rdata         (granted_rdata),
    .wen           (granted_write),
    .waddr         (r.charge.queue[7:1]),
    .wdata         (granted_wdata),
    .wmask         ('1),
    .bist_req      (bist_req),
    .bist_mismatch (bist_mismatch[0])
  );

  dsra_regfile_128x64 u_allowance (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ren           (state_read),
    .raddr         (state_row),
    .rdata         (allowance_rdata),
    .wen           (sweep_write),
    .waddr         (sweep_row),
    .wdata         (sweep_data),
    .wmask         ('1),
    .bist_req      (bist_req),
    .bist_mismatch (bist_mismatch[1])
  );

  // configuration and sweep
  dsra_queue_config #(
    .QUEUES (QUEUES)
  ) u_queue_config (
    .clk         (clk),
    .rst         (rst),
    .write       (qcfg_write),
    .write_queue (qcfg_queue),
    .write_data  (qcfg_wdata),
    .read_queue  (config_read_queue),
    .read_data   (config_read_data)
  );

  dsra_sweep #(
    .QUEUES (QUEUES)
  ) u_sweep (
    .clk            (clk),
    .rst            (rst),
    .start          (sweep_start),
    .abort          (sweep_abort),
    .reading        (sweep_reading),
    .read_queue     (sweep_queue),
    .read_data      (config_read_data),
    .capacity_group (sweep_group),
    .capacity       (sweep_capacity),
    .quantum_shift  (quantum_shift),
    .write          (sweep_write),
    .write_row      (sweep_row),
    .write_data     (sweep_data),
    .done           (sweep_done),
    .busy           (sweep_busy)
  );

  // grant queues
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    dsra_grant_queue #(
      .DEPTH (GRANT_DEPTH)
    ) u_grant_queue (
      .clk       (clk),
      .rst       (rst),
      .push      (push[c]),
      .push_data (push_data),
      .ready     (gnt_ready[c]),
      .valid     (gnt_valid[c]),
      .data      (gnt_data[c]),
      .count     (queue_count[c]),
      .busy      (queue_busy[c])
    );
  end

endmodule
