// Register file wrapper, 128 x 64

module dsra_regfile_128x64
  import dsra_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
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
  logic        read_clk;
  logic        write_clk;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  always_comb begin
    reg_t v;
    v = r;

    // skip BIST rows past the end
    in_range = ~bist_req.addr[7];

    // select the BIST or the functional ports
    if (bist_req.active) begin
      macro_ren = bist_req.read & in_range;
      macro_raddr = bist_req.addr[6:0];
      macro_wen = bist_req.write & in_range;
      macro_waddr = bist_req.addr[6:0];
      macro_wdata = {64{bist_req.data}};
      macro_wmask = '1;
    end else begin
      macro_ren = ren;
      macro_raddr = raddr;
      macro_wen = wen;
      macro_waddr = waddr;
      macro_wdata = wdata;
      macro_wmask = wmask;
    end

    // hold the macro off in test mode
    macro_ren = macro_ren & ~test_mode;
    macro_wen = macro_wen & ~test_mode;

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

  // gate the read and write clocks apart
  dsra_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_ren | rst),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  dsra_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_wen | rst),
    .test_enable (scan_en),
    .clk_gated   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
