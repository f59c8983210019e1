// Reset synchronizer

module dsra_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_out
);

  typedef struct packed {
    logic stage2;
    logic stage1;
  } reg_t;

  reg_t r;
  reg_t rin;

  always_comb begin
    reg_t v;
    v = r;

    // shift in the released level
    v.stage1 = 1'b1;
    v.stage2 = r.stage1;

    rin = v;
  end

  // Clear both stages asynchronously, because the reset must take hold
  // while the clock may be stopped or the domain is not yet clocked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r <= '0;
    end else begin
      r <= rin;
    end
  end

  assign rst_out = ~r.stage2;

endmodule
