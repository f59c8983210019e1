// Steering lookup

module dsra_steering
  import dsra_pkg::*;
#(
  parameter int QUEUES = 256
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [9:0]    in_flow,
  input  logic [13:0]   in_length,
  input  logic          in_parity_error,
  input  logic          shadow_write,
  input  logic [8:0]    shadow_row,
  input  logic [63:0]   shadow_data,
  input  logic          swap,
  output steer_result_t result,
  output logic          active_bank,
  output logic          busy,
  input  bist_req_t     bist_req,
  output logic [3:0]    bist_mismatch
);

  typedef struct packed {
    logic        valid;
    logic        parity_error;
    logic        bank;
    logic        high;
    logic        odd;
    logic [13:0] length;
  } lookup_t;

  typedef struct packed {
    logic          bank;
    lookup_t       lookup;
    steer_result_t result;
  } reg_t;

  reg_t r;
  reg_t rin;

  // macro ports, index 2 x bank + flow bit 9
  logic [3:0]       macro_enable;
  logic [3:0]       macro_write;
  logic [3:0][7:0]  macro_address;
  logic [3:0][63:0] macro_rdata;

  always_comb begin
    reg_t         v;
    logic [63:0]  row;
    steer_entry_t entry;

    v = r;

    // address the active bank for lookups and the shadow bank for writes
    for (int macro = 0; macro < 4; macro++) begin
      if (macro[1] == r.bank) begin
        macro_enable[macro] = in_valid & (in_flow[9] == macro[0]);
        macro_write[macro] = 1'b0;
        macro_address[macro] = in_flow[8:1];
      end else begin
        macro_enable[macro] = shadow_write & (shadow_row[8] == macro[0]);
        macro_write[macro] = shadow_write;
        macro_address[macro] = shadow_row[7:0];
      end
    end

    // track the lookup into cycle 2
    v.lookup.valid = in_valid;
    if (in_valid) begin
      v.lookup.parity_error = in_parity_error;
      v.lookup.bank = r.bank;
      v.lookup.high = in_flow[9];
      v.lookup.odd = in_flow[0];
      v.lookup.length = in_length;
    end

    // pick the entry out of the row
    row = macro_rdata[{r.lookup.bank, r.lookup.high}];
    entry = r.lookup.odd ? row[63:32] : row[31:0];

    // decode the entry
    v.result.valid = r.lookup.valid;
    if (r.lookup.valid) begin
      v.result.parity_error = r.lookup.parity_error;
      v.result.invalid = ~entry.valid | (|entry.reserved) | ({24'd0, entry.queue} >= 32'(QUEUES));
      v.result.bank = r.lookup.bank;
      v.result.group = entry.group;
      v.result.queue = entry.queue;
      v.result.chan_en = entry.chan_en;
      v.result.profile = entry.profile;
      v.result.length = r.lookup.length;
    end

    // flip the banks
    if (swap) begin
      v.bank = ~r.bank;
    end

    rin = v;
  end

  assign result = r.result;
  assign active_bank = r.bank;
  assign busy = r.lookup.valid | r.result.valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= '0;
    end else begin
      r <= rin;
    end
  end

  // steering macros: bank 0 low, bank 0 high, bank 1 low, bank 1 high
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    dsra_sram_256x64 u_sram (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .ce            (macro_enable[macro]),
      .we            (macro_write[macro]),
      .addr          (macro_address[macro]),
      .wdata         (shadow_data),
      .rdata         (macro_rdata[macro]),
      .bist_req      (bist_req),
      .bist_mismatch (bist_mismatch[macro])
    );
  end

endmodule
