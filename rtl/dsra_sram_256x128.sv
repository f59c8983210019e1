// SRAM wrapper, 256 x 128

module dsra_sram_256x128
  import dsra_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  bist_req_t    bist_req,
  output logic         bist_mismatch
);

  typedef struct packed {
    logic check;
    logic expected;
  } reg_t;

  reg_t r;
  reg_t rin;

  logic         macro_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  always_comb begin
    reg_t v;
    v = r;

    // select the BIST or the functional port
    if (bist_req.active) begin
      macro_ce = bist_req.read | bist_req.write;
      macro_we = bist_req.write;
      macro_addr = bist_req.addr;
      macro_wdata = {128{bist_req.data}};
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end

    // hold the macro off in test mode
    macro_ce = macro_ce & ~test_mode;

    // remember a checked BIST read
    v.check = bist_req.active & bist_req.read & bist_req.check & ~test_mode;
    v.expected = bist_req.data;

    // compare the read data with the solid background
    bist_mismatch = r.check & (rdata != {128{r.expected}});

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

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
