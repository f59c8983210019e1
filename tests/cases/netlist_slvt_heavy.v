// Netlist with half its cells on SLVT

module slvt_heavy (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clock;
  wire [1:0] d_buffered;
  wire [1:0] q_n;

  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clock), .ENA(enable), .SE(1'b0), .CLK(clk));
  BUFx2_ASAP7_75t_SL d_buffer_0 (.Y(d_buffered[0]), .A(d[0]));
  BUFx2_ASAP7_75t_SL d_buffer_1 (.Y(d_buffered[1]), .A(d[1]));
  DFFHQNx1_ASAP7_75t_R flop_0 (.QN(q_n[0]), .D(d_buffered[0]), .CLK(gated_clock));
  DFFHQNx1_ASAP7_75t_R flop_1 (.QN(q_n[1]), .D(d_buffered[1]), .CLK(gated_clock));
  INVx1_ASAP7_75t_SL q_inverter_0 (.Y(q[0]), .A(q_n[0]));
  INVx1_ASAP7_75t_SL q_inverter_1 (.Y(q[1]), .A(q_n[1]));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
