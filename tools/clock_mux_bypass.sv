// Root clock mux, bypassed for synthesis

module dsra_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // Pass the functional clock straight through, because clock gates are
  // inferred only for registers whose clock comes from a port or a gate.
  // The real mux is joined into the netlist after mapping.
  assign clk_out = clk_func;

endmodule
