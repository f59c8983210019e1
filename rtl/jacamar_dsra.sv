// Jacamar-DSRA downstream rate adapter

module jacamar_dsra
  import dsra_pkg::*;
#(
  parameter int QUEUES = 256
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // grants
  output logic         gnt0_valid,
  input  logic         gnt0_ready,
  output logic [31:0]  gnt0_data,
  output logic         gnt1_valid,
  input  logic         gnt1_ready,
  output logic [31:0]  gnt1_data,
  output logic         gnt2_valid,
  input  logic         gnt2_ready,
  output logic [31:0]  gnt2_data,

  // update port
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic         upd_first,
  input  logic [63:0]  upd_data,

  // configuration ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic         ring_in_first,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic         ring_out_first,
  output logic [31:0]  ring_out_data,

  // test access
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  // root clock selection
  logic clk_core;
  logic clk_ring;

  dsra_clock_mux u_core_clock_mux (
    .clk_func (clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_core)
  );

  dsra_clock_mux u_ring_clock_mux (
    .clk_func (ring_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_ring)
  );

  // reset synchronizers
  logic core_rst;
  logic ring_rst;

  dsra_reset_sync u_core_reset_sync (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .rst_out (core_rst)
  );

  dsra_reset_sync u_ring_reset_sync (
    .clk     (clk_ring),
    .rst_n   (ring_rst_n),
    .rst_out (ring_rst)
  );

  // unit root clock gates
  logic steer_clock_enable;
  logic capacity_clock_enable;
  logic credit_clock_enable;
  logic config_clock_enable;
  logic clk_steer;
  logic clk_capacity;
  logic clk_credit;
  logic clk_config;

  dsra_clock_gate u_steer_root_gate (
    .clk         (clk_core),
    .enable      (steer_clock_enable | core_rst),
    .test_enable (scan_en),
    .clk_gated   (clk_steer)
  );

  dsra_clock_gate u_capacity_root_gate (
    .clk         (clk_core),
    .enable      (capacity_clock_enable | core_rst),
    .test_enable (scan_en),
    .clk_gated   (clk_capacity)
  );

  dsra_clock_gate u_credit_root_gate (
    .clk         (clk_core),
    .enable      (credit_clock_enable | core_rst),
    .test_enable (scan_en),
    .clk_gated   (clk_credit)
  );

  dsra_clock_gate u_config_root_gate (
    .clk         (clk_core),
    .enable      (config_clock_enable | core_rst),
    .test_enable (scan_en),
    .clk_gated   (clk_config)
  );

  // memory BIST
  bist_req_t          bist_req;
  logic [MACROS-1:0]  bist_mismatch;
  logic               bist_running;
  logic               bist_finished;
  logic [MACROS-1:0]  bist_fail_map;

  dsra_mbist u_mbist (
    .clk           (clk_core),
    .rst           (core_rst),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_req      (bist_req),
    .bist_mismatch (bist_mismatch),
    .running       (bist_running),
    .done          (bist_done),
    .fail          (bist_fail),
    .finished      (bist_finished),
    .fail_map      (bist_fail_map)
  );

  // descriptor ingress
  logic        ing_valid;
  logic [9:0]  ing_flow;
  logic [13:0] ing_length;
  logic        ing_parity_error;
  logic        ing_busy;
  logic        ing_accepted;
  logic        desc_ready_next;

  dsra_ingress u_ingress (
    .clk_free         (clk_core),
    .clk              (clk_steer),
    .rst              (core_rst),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .ready_next       (desc_ready_next),
    .out_valid        (ing_valid),
    .out_flow         (ing_flow),
    .out_length       (ing_length),
    .out_parity_error (ing_parity_error),
    .accepted         (ing_accepted),
    .busy             (ing_busy)
  );

  // update decoder
  logic         shadow_write;
  logic [8:0]   shadow_row;
  logic [63:0]  shadow_data;
  logic         bitload_write;
  logic [2:0]   bitload_macro;
  logic [7:0]   bitload_row;
  logic [127:0] bitload_data;
  logic         mask_write;
  logic [4:0]   mask_group;
  logic [23:0]  mask_value;
  logic         swap;
  logic         recalc_start;
  logic         armed;
  logic         bitload_busy;
  logic         command_busy;
  logic         malformed;
  logic         decoder_busy;

  dsra_update_decoder u_update_decoder (
    .clk_free      (clk_core),
    .clk           (clk_capacity),
    .rst           (core_rst),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_first     (upd_first),
    .upd_data      (upd_data),
    .bitload_busy  (bitload_busy),
    .command_busy  (command_busy),
    .shadow_write  (shadow_write),
    .shadow_row    (shadow_row),
    .shadow_data   (shadow_data),
    .bitload_write (bitload_write),
    .bitload_macro (bitload_macro),
    .bitload_row   (bitload_row),
    .bitload_data  (bitload_data),
    .mask_write    (mask_write),
    .mask_group    (mask_group),
    .mask_value    (mask_value),
    .swap          (swap),
    .recalc_start  (recalc_start),
    .armed         (armed),
    .malformed     (malformed),
    .busy          (decoder_busy)
  );

  // steering
  steer_result_t steer_result;
  logic          active_bank;
  logic          steer_busy;
  logic [3:0]    steer_mismatch;

  dsra_steering #(
    .QUEUES (QUEUES)
  ) u_steering (
    .clk            (clk_steer),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .in_valid       (ing_valid),
    .in_flow        (ing_flow),
    .in_length      (ing_length),
    .in_parity_error(ing_parity_error),
    .shadow_write   (shadow_write),
    .shadow_row     (shadow_row),
    .shadow_data    (shadow_data),
    .swap           (swap),
    .result         (steer_result),
    .active_bank    (active_bank),
    .busy           (steer_busy),
    .bist_req       (bist_req),
    .bist_mismatch  (steer_mismatch)
  );

  assign steer_clock_enable = ing_busy | steer_busy | shadow_write | swap | bist_req.active;

  // capacity engine
  logic [1:0][GROUPS-1:0][CHANNELS-1:0]          chan_has_subband;
  logic [GROUPS-1:0][PROFILES-1:0][CHANNELS-1:0] capacity_found;
  logic [1:0]                                    recalc_pending;
  logic                                          mask_bank;
  logic [4:0]                                    sweep_group;
  logic [PROFILES-1:0][CHANNELS-1:0][CAP_WIDTH-1:0] sweep_capacity;
  logic                                          sweep_start;
  logic                                          sweep_abort;
  logic                                          sweep_done;
  logic [15:0]                                   timer_period;
  logic                                          cap_read_request;
  logic [6:0]                                    cap_read_row;
  logic                                          cap_read_ack;
  logic [63:0]                                   cap_read_data;
  logic                                          engine_running;
  logic                                          capacity_busy;
  logic [6:0]                                    capacity_mismatch;

  dsra_capacity_engine u_capacity_engine (
    .clk              (clk_capacity),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .bitload_write    (bitload_write),
    .bitload_macro    (bitload_macro),
    .bitload_row      (bitload_row),
    .bitload_data     (bitload_data),
    .mask_write       (mask_write),
    .mask_group       (mask_group),
    .mask_value       (mask_value),
    .swap             (swap),
    .recalc_start     (recalc_start),
    .timer_period     (timer_period),
    .bitload_busy     (bitload_busy),
    .command_busy     (command_busy),
    .chan_has_subband (chan_has_subband),
    .capacity_found   (capacity_found),
    .recalc_pending   (recalc_pending),
    .mask_bank        (mask_bank),
    .sweep_group      (sweep_group),
    .sweep_capacity   (sweep_capacity),
    .sweep_start      (sweep_start),
    .sweep_abort      (sweep_abort),
    .sweep_done       (sweep_done),
    .cap_read_request (cap_read_request),
    .cap_read_row     (cap_read_row),
    .cap_read_ack     (cap_read_ack),
    .cap_read_data    (cap_read_data),
    .running          (engine_running),
    .busy             (capacity_busy),
    .bist_req         (bist_req),
    .bist_mismatch    (capacity_mismatch)
  );

  assign capacity_clock_enable = capacity_busy | decoder_busy | cap_read_request | bist_req.active;

  // credit engine
  logic             qcfg_write;
  logic [7:0]       qcfg_queue;
  queue_cfg_t       qcfg_wdata;
  logic             qcfg_read_request;
  logic             qcfg_read_ack;
  queue_cfg_t       qcfg_rdata;
  logic [3:0]       quantum_shift;
  logic             count_parity;
  logic             count_invalid;
  logic             count_unusable;
  logic [2:0]       count_grant;
  logic             credit_busy;
  logic [1:0]       credit_mismatch;

  dsra_credit_engine #(
    .QUEUES (QUEUES)
  ) u_credit_engine (
    .clk               (clk_credit),
    .rst               (core_rst),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .steer             (steer_result),
    .chan_has_subband  (chan_has_subband),
    .capacity_found    (capacity_found),
    .recalc_pending    (recalc_pending),
    .sweep_start       (sweep_start),
    .sweep_abort       (sweep_abort),
    .sweep_done        (sweep_done),
    .sweep_group       (sweep_group),
    .sweep_capacity    (sweep_capacity),
    .quantum_shift     (quantum_shift),
    .qcfg_write        (qcfg_write),
    .qcfg_queue        (qcfg_queue),
    .qcfg_wdata        (qcfg_wdata),
    .qcfg_read_request (qcfg_read_request),
    .qcfg_read_ack     (qcfg_read_ack),
    .qcfg_rdata        (qcfg_rdata),
    .gnt_valid         ({gnt2_valid, gnt1_valid, gnt0_valid}),
    .gnt_ready         ({gnt2_ready, gnt1_ready, gnt0_ready}),
    .gnt_data          ({gnt2_data, gnt1_data, gnt0_data}),
    .desc_ready_next   (desc_ready_next),
    .count_parity      (count_parity),
    .count_invalid     (count_invalid),
    .count_unusable    (count_unusable),
    .count_grant       (count_grant),
    .busy              (credit_busy),
    .bist_req          (bist_req),
    .bist_mismatch     (credit_mismatch)
  );

  assign credit_clock_enable = credit_busy | steer_result.valid | sweep_start | qcfg_write | qcfg_read_request | bist_req.active;

  // configuration ring node and registers
  logic        xfer_request;
  logic        xfer_write;
  logic [15:0] xfer_address;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic        xfer_error;
  logic [31:0] xfer_rdata;
  logic        config_busy;

  dsra_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst            (ring_rst),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .xfer_request   (xfer_request),
    .xfer_write     (xfer_write),
    .xfer_address   (xfer_address),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_error     (xfer_error),
    .xfer_rdata     (xfer_rdata)
  );

  dsra_config_regs #(
    .QUEUES (QUEUES)
  ) u_config_regs (
    .clk_free          (clk_core),
    .clk               (clk_config),
    .rst               (core_rst),
    .xfer_request      (xfer_request),
    .xfer_write        (xfer_write),
    .xfer_address      (xfer_address),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_error        (xfer_error),
    .xfer_rdata        (xfer_rdata),
    .timer_period      (timer_period),
    .quantum_shift     (quantum_shift),
    .qcfg_write        (qcfg_write),
    .qcfg_queue        (qcfg_queue),
    .qcfg_wdata        (qcfg_wdata),
    .qcfg_read_request (qcfg_read_request),
    .qcfg_read_ack     (qcfg_read_ack),
    .qcfg_rdata        (qcfg_rdata),
    .cap_read_request  (cap_read_request),
    .cap_read_row      (cap_read_row),
    .cap_read_ack      (cap_read_ack),
    .cap_read_data     (cap_read_data),
    .active_bank       (active_bank),
    .mask_bank         (mask_bank),
    .armed             (armed),
    .engine_running    (engine_running),
    .count_accepted    (ing_accepted),
    .count_parity      (count_parity),
    .count_invalid     (count_invalid),
    .count_unusable    (count_unusable),
    .count_grant       (count_grant),
    .count_malformed   (malformed),
    .bist_running      (bist_running),
    .bist_finished     (bist_finished),
    .bist_fail_map     (bist_fail_map),
    .busy              (config_busy)
  );

  assign config_clock_enable = config_busy | count_parity | count_invalid | count_unusable | (|count_grant) | malformed | ing_accepted;

  // macro BIST results
  assign bist_mismatch = {credit_mismatch, capacity_mismatch, steer_mismatch};

  // scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
