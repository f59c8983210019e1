// Two-register synchronizer

module dsra_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  typedef struct packed {
    logic [WIDTH-1:0] stage2;
    logic [WIDTH-1:0] stage1;
  } reg_t;

  reg_t r;
  reg_t rin;

  always_comb begin
    reg_t v;
    v = r;

    // shift the foreign signal through both stages
    v.stage1 = d;
    v.stage2 = r.stage1;

    rin = v;
  end

  // No reset, because a reset would add a foreign path into the first stage.
  // Both stages settle within two edges of any reset of the domain.
  always_ff @(posedge clk) begin
    r <= rin;
  end

  assign q = r.stage2;

endmodule
