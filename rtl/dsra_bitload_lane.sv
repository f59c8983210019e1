// Bit-loading lane

module dsra_bitload_lane
  import dsra_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic                  read,
  input  logic [7:0]            row,
  input  logic [127:0]          write_data,
  input  logic                  capture,
  input  logic                  partial_load,
  input  logic                  sum_load,
  input  logic                  accumulate,
  input  logic [7:0]            sum_row,
  output logic [1:0][SUBBANDS-1:0][12:0] band_sum,
  input  bist_req_t             bist_req,
  output logic                  bist_mismatch
);

  typedef struct packed {
    logic [127:0]          macro_row;
    logic [3:0][6:0]       partial;
    logic [8:0]            row_sum;
    logic [12:0]           running;
    logic [1:0][SUBBANDS-1:0][12:0] band;
  } registers_t;

  localparam registers_t RESET = '0;

  registers_t r;
  registers_t rin;

  logic [127:0] read_data;

  function automatic logic [6:0] eight_nibbles(input logic [31:0] word);
    logic [7:0][6:0] nibble;
    for (int i = 0; i < 8; i++) begin
      nibble[i] = {3'b000, word[4*i +: 4]};
    end
    return ((nibble[0] + nibble[1]) + (nibble[2] + nibble[3])) + ((nibble[4] + nibble[5]) + (nibble[6] + nibble[7]));
  endfunction

  always_comb begin
    registers_t  v;
    logic [12:0] band_total;

    v = r;

    // register the row next to the macro
    if (capture) begin
      v.macro_row = read_data;
    end

    // add eight nibbles per part
    if (partial_load) begin
      for (int part = 0; part < 4; part++) begin
        v.partial[part] = eight_nibbles(r.macro_row[32*part +: 32]);
      end
    end

    // finish the row sum
    if (sum_load) begin
      v.row_sum = ({2'b00, r.partial[0]} + {2'b00, r.partial[1]}) + ({2'b00, r.partial[2]} + {2'b00, r.partial[3]});
    end

    // accumulate the sub-band and store it after its sixteenth row
    band_total = (sum_row[3:0] == 4'd0) ? 13'd0 : r.running;
    band_total = band_total + {4'd0, r.row_sum};
    if (accumulate) begin
      v.running = band_total;
      if (sum_row[3:0] == 4'd15) begin
        v.band[sum_row[7]][sum_row[6:4]] = band_total;
      end
    end

    rin = v;
  end

  assign band_sum = r.band;

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= RESET;
    end else begin
      r <= rin;
    end
  end

  dsra_sram_256x128 u_macro (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ce            (write | read),
    .we            (write),
    .addr          (row),
    .wdata         (write_data),
    .rdata         (read_data),
    .bist_req      (bist_req),
    .bist_mismatch (bist_mismatch)
  );

endmodule
