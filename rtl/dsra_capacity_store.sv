// Capacity memory, write-back and ring reads

module dsra_capacity_store
  import dsra_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      test_mode,
  input  logic                                      scan_en,
  input  logic                                      abandon,
  input  logic                                      half_ready,
  input  logic                                      half,
  input  logic [GROUPS-1:0][23:0]                   active_mask,
  input  logic [BL_MACROS-1:0][1:0][SUBBANDS-1:0][12:0] band_sum,
  input  logic                                      cap_read_request,
  input  logic [6:0]                                cap_read_row,
  output logic                                      cap_read_ack,
  output logic [63:0]                               cap_read_data,
  output logic                                      writing_back,
  output logic                                      busy,
  input  bist_req_t                                 bist_req,
  output logic                                      bist_mismatch
);

  typedef struct packed {
    logic                                active;
    logic                                half;
    logic [5:0]                          index;
    logic                                select_valid;
    logic [6:0]                          select_row;
    logic [23:0]                         select_mask;
    logic                                write_valid;
    logic [6:0]                          write_row;
    logic [CHANNELS-1:0][CAP_WIDTH-1:0]  write_data;
    logic                                read_ack;
    logic                                read_served;
  } registers_t;

  localparam registers_t RESET = '0;

  registers_t r;
  registers_t rin;

  logic [CHANNELS-1:0][SUBBANDS-1:0][12:0] row_bands;
  logic [CHANNELS-1:0][CAP_WIDTH-1:0] row_capacity;
  logic                               read_issue;
  logic                               macro_ce;
  logic [6:0]                         macro_addr;

  // add up the three channels of the selected row
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign row_bands[c] = band_sum[2*c + int'(r.select_row[1])][r.select_row[0]];

    dsra_band_sum u_sum (
      .mask  (r.select_mask[SUBBANDS*c +: SUBBANDS]),
      .band  (row_bands[c]),
      .total (row_capacity[c])
    );
  end

  always_comb begin
    registers_t v;

    v = r;

    // walk the 64 rows of a half, row {group, profile}
    v.select_valid = r.active;
    if (r.active) begin
      v.select_row = {r.index, r.half};
      v.select_mask = active_mask[r.index[5:1]];
      v.index = r.index + 1'b1;
      if (r.index == 6'd63) begin
        v.active = 1'b0;
      end
    end

    // register the row to write
    v.write_valid = r.select_valid;
    if (r.select_valid) begin
      v.write_row = r.select_row;
      v.write_data = row_capacity;
    end

    // drop the write-back of an abandoned run
    if (abandon) begin
      v.active = 1'b0;
      v.select_valid = 1'b0;
      v.write_valid = 1'b0;
    end

    // start a half
    if (half_ready) begin
      v.active = 1'b1;
      v.half = half;
      v.index = '0;
    end

    // serve a ring read when no row is written
    read_issue = cap_read_request & ~r.read_served & ~r.write_valid;
    v.read_ack = read_issue;
    if (read_issue) begin
      v.read_served = 1'b1;
    end else if (!cap_read_request) begin
      v.read_served = 1'b0;
    end

    macro_ce = r.write_valid | read_issue;
    macro_addr = r.write_valid ? r.write_row : cap_read_row;

    rin = v;
  end

  assign cap_read_ack = r.read_ack;
  assign writing_back = r.active | r.select_valid | r.write_valid;
  assign busy = writing_back | r.read_ack | r.read_served;

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= RESET;
    end else begin
      r <= rin;
    end
  end

  dsra_sram_128x64 u_macro (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ce            (macro_ce),
    .we            (r.write_valid),
    .addr          (macro_addr),
    .wdata         ({16'd0, r.write_data}),
    .rdata         (cap_read_data),
    .bist_req      (bist_req),
    .bist_mismatch (bist_mismatch)
  );

endmodule
