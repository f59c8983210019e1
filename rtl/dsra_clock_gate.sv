// Clock gate

module dsra_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  // Use the integrated gate of the kit so that synthesis keeps it and
  // timing sees a real latch-and-AND with its own setup check.
  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_gated)
  );

endmodule
