// Capacity engine

module dsra_capacity_engine
  import dsra_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst,
  input  logic                                             test_mode,
  input  logic                                             scan_en,
  input  logic                                             bitload_write,
  input  logic [2:0]                                       bitload_macro,
  input  logic [7:0]                                       bitload_row,
  input  logic [127:0]                                     bitload_data,
  input  logic                                             mask_write,
  input  logic [4:0]                                       mask_group,
  input  logic [23:0]                                      mask_value,
  input  logic                                             swap,
  input  logic                                             recalc_start,
  input  logic [15:0]                                      timer_period,
  output logic                                             bitload_busy,
  output logic                                             command_busy,
  output logic [1:0][GROUPS-1:0][CHANNELS-1:0]             chan_has_subband,
  output logic [GROUPS-1:0][PROFILES-1:0][CHANNELS-1:0]    capacity_found,
  output logic [1:0]                                       recalc_pending,
  output logic                                             mask_bank,
  input  logic [4:0]                                       sweep_group,
  output logic [PROFILES-1:0][CHANNELS-1:0][CAP_WIDTH-1:0] sweep_capacity,
  output logic                                             sweep_start,
  output logic                                             sweep_abort,
  input  logic                                             sweep_done,
  input  logic                                             cap_read_request,
  input  logic [6:0]                                       cap_read_row,
  output logic                                             cap_read_ack,
  output logic [63:0]                                      cap_read_data,
  output logic                                             running,
  output logic                                             busy,
  input  bist_req_t                                        bist_req,
  output logic [6:0]                                       bist_mismatch
);

  typedef struct packed {
    logic [GROUPS-1:0][23:0]                          active;
    logic [GROUPS-1:0][23:0]                          shadow;
    logic                                             bank;
    logic [1:0]                                       pending;
    logic [1:0][GROUPS-1:0][CHANNELS-1:0]             subband;
    logic [GROUPS-1:0][PROFILES-1:0][CHANNELS-1:0]    found;
    logic [PROFILES-1:0][CHANNELS-1:0][CAP_WIDTH-1:0] capacity;
  } registers_t;

  localparam registers_t RESET = '{pending: 2'b11, default: '0};

  registers_t r;
  registers_t rin;

  // run control
  logic       read;
  logic [7:0] read_row;
  logic       capture;
  logic       partial_load;
  logic       sum_load;
  logic       accumulate;
  logic [7:0] sum_row;
  logic       half_ready;
  logic       half;
  logic       results;
  logic       sweeping;
  logic       writing_back;
  logic       control_busy;
  logic       store_busy;

  dsra_run_control u_run_control (
    .clk          (clk),
    .rst          (rst),
    .recalc_start (recalc_start),
    .sweep_done   (sweep_done),
    .timer_period (timer_period),
    .writing_back (writing_back),
    .read         (read),
    .read_row     (read_row),
    .capture      (capture),
    .partial_load (partial_load),
    .sum_load     (sum_load),
    .accumulate   (accumulate),
    .sum_row      (sum_row),
    .half_ready   (half_ready),
    .half         (half),
    .results      (results),
    .sweeping     (sweeping),
    .sweep_start  (sweep_start),
    .sweep_abort  (sweep_abort),
    .command_busy (command_busy),
    .bitload_busy (bitload_busy),
    .running      (running),
    .busy         (control_busy)
  );

  // bit-loading lanes
  logic [BL_MACROS-1:0][1:0][SUBBANDS-1:0][12:0] band_sum;
  logic [BL_MACROS-1:0]                 lane_mismatch;
  logic [7:0]                           lane_row;

  assign lane_row = bitload_write ? bitload_row : read_row;

  for (genvar m = 0; m < BL_MACROS; m++) begin : g_lane
    dsra_bitload_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .write         (bitload_write & (bitload_macro == 3'(m))),
      .read          (read),
      .row           (lane_row),
      .write_data    (bitload_data),
      .capture       (capture),
      .partial_load  (partial_load),
      .sum_load      (sum_load),
      .accumulate    (accumulate),
      .sum_row       (sum_row),
      .band_sum      (band_sum[m]),
      .bist_req      (bist_req),
      .bist_mismatch (lane_mismatch[m])
    );
  end

  // capacity memory
  logic store_mismatch;

  dsra_capacity_store u_store (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .abandon          (recalc_start),
    .half_ready       (half_ready),
    .half             (half),
    .active_mask      (r.active),
    .band_sum         (band_sum),
    .cap_read_request (cap_read_request),
    .cap_read_row     (cap_read_row),
    .cap_read_ack     (cap_read_ack),
    .cap_read_data    (cap_read_data),
    .writing_back     (writing_back),
    .busy             (store_busy),
    .bist_req         (bist_req),
    .bist_mismatch    (store_mismatch)
  );

  // Capacity of profile p on channel c is the masked sum over the sub-band
  // sums of macro 2c + p/2, half p mod 2.
  logic [23:0]                                      sweep_mask;
  logic [PROFILES-1:0][CHANNELS-1:0][CAP_WIDTH-1:0] group_capacity;

  assign sweep_mask = r.active[sweep_group];

  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      dsra_band_sum u_sum (
        .mask  (sweep_mask[SUBBANDS*c +: SUBBANDS]),
        .band  (band_sum[2*c + p/2][p%2]),
        .total (group_capacity[p][c])
      );
    end
  end

  always_comb begin
    registers_t                                    v;
    logic [BL_MACROS-1:0][1:0][SUBBANDS-1:0]       band_nonzero;
    logic [GROUPS-1:0][PROFILES-1:0][CHANNELS-1:0] found_next;

    v = r;

    // swap the mask banks
    if (swap) begin
      v.active = r.shadow;
      v.shadow = r.active;
      v.bank = ~r.bank;
      v.pending[~r.bank] = 1'b1;
    end

    // write a shadow mask
    if (mask_write) begin
      v.shadow[mask_group] = mask_value;
    end

    // find the capacities other than zero
    for (int m = 0; m < BL_MACROS; m++) begin
      for (int h = 0; h < 2; h++) begin
        for (int s = 0; s < SUBBANDS; s++) begin
          band_nonzero[m][h][s] = band_sum[m][h][s] != '0;
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < PROFILES; p++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          found_next[g][p][c] = |(r.active[g][SUBBANDS*c +: SUBBANDS] & band_nonzero[2*c + p/2][p%2]);
        end
      end
    end

    // take the results of the recalculation
    if (results) begin
      v.found = found_next;
      v.pending[r.bank] = 1'b0;
    end

    // look up the sweep group
    if (sweeping) begin
      v.capacity = group_capacity;
    end

    // Flag the channels that each mask bank reaches, from the next masks so
    // that the flags change at the same edge as the masks.
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        v.subband[v.bank][g][c] = |v.active[g][SUBBANDS*c +: SUBBANDS];
        v.subband[~v.bank][g][c] = |v.shadow[g][SUBBANDS*c +: SUBBANDS];
      end
    end

    rin = v;
  end

  assign chan_has_subband = r.subband;
  assign capacity_found = r.found;
  assign recalc_pending = r.pending;
  assign mask_bank = r.bank;
  assign sweep_capacity = r.capacity;
  assign bist_mismatch = {store_mismatch, lane_mismatch};
  assign busy = control_busy | store_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= RESET;
    end else begin
      r <= rin;
    end
  end

endmodule
