// Behavioural model of the 256 x 64 SRAM macro

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];
  logic        stuck_bit0;

  // plant the BIST fault named on the command line
  initial begin
    string fault;
    stuck_bit0 = 1'b0;
    if ($value$plusargs("bist_fault=%s", fault)) begin
      stuck_bit0 = (fault == "fakeram_256x64");
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      // write the whole row, and lose the read data
      mem[addr_in] <= {wd_in[63:1], wd_in[0] & ~stuck_bit0};
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      // read
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      // spoil the read data, and every row that an unknown write can reach
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 256; row++) begin
          mem[row] <= 'x;
        end
      end
    end
  end

endmodule
