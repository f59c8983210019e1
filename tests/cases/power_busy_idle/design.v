// Counter that runs as fast at idle as at full load

module jacamar_dsra (clk, enable, q);
  input clk;
  input enable;
  output [1:0] q;
  wire gated_clock;
  wire [1:0] q_n;
  wire [1:0] d;

  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clock), .ENA(enable), .SE(1'b0), .CLK(clk));
  DFFHQNx1_ASAP7_75t_R count_0 (.QN(q_n[0]), .D(d[0]), .CLK(gated_clock));
  DFFHQNx1_ASAP7_75t_R count_1 (.QN(q_n[1]), .D(d[1]), .CLK(gated_clock));
  INVx1_ASAP7_75t_R next_0 (.Y(d[0]), .A(q_n[0]));
  XNOR2xp5_ASAP7_75t_R next_1 (.Y(d[1]), .A(q_n[0]), .B(q_n[1]));
  INVx1_ASAP7_75t_R out_0 (.Y(q[0]), .A(q_n[0]));
  INVx1_ASAP7_75t_R out_1 (.Y(q[1]), .A(q_n[1]));
endmodule
