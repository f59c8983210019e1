// SRAM wrapper, 128 x 64

module dsra_sram_128x64
  import dsra_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  bist_req_t   bist_req,
  output logic        bist_mismatch
);

  typedef struct packed {
    logic check;
    logic expected;
  } reg_t;

  reg_t r;
  reg_t rin;

  logic        in_range;
  logic        macro_clk;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  always_comb begin
    reg_t v;
    v = r;

    // skip BIST rows past the end
    in_range = ~bist_req.addr[7];

    // select the BIST or the functional port
    if (bist_req.active) begin
      macro_ce = (bist_req.read | bist_req.write) & in_range;
      macro_we = bist_req.write;
      macro_addr = bist_req.addr[6:0];
      macro_wdata = {64{bist_req.data}};
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end

    // hold the macro off in test mode
    macro_ce = macro_ce & ~test_mode;

    // remember a checked BIST read
    v.check = bist_req.active & bist_req.read & bist_req.check & in_range & ~test_mode;
    v.expected = bist_req.data;

    // compare the read data with the solid background
    bist_mismatch = r.check & (rdata != {64{r.expected}});

    rin = v;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= '0;
    end else begin
      r <= rin;
    end
  end

  // gate the macro clock
  dsra_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_ce | rst),
    .test_enable (scan_en),
    .clk_gated   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
