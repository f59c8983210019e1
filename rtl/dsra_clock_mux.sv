// Clock multiplexer

module dsra_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // select the test clock
  assign clk_out = select ? clk_test : clk_func;

endmodule
