// Netlist with most flops on the bare clock

module free_running (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clock;
  wire held_clock;
  wire clock_buffered;
  wire tie_high;
  wire [3:0] q_n;

  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clock), .ENA(enable), .SE(1'b0), .CLK(clk));
  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
  ICGx1_ASAP7_75t_R open_gate (.GCLK(held_clock), .ENA(tie_high), .SE(1'b0), .CLK(clk));
  BUFx4_ASAP7_75t_R clock_buffer (.Y(clock_buffered), .A(clk));
  DFFHQNx1_ASAP7_75t_R flop_0 (.QN(q_n[0]), .D(d[0]), .CLK(gated_clock));
  DFFHQNx1_ASAP7_75t_R flop_1 (.QN(q_n[1]), .D(d[1]), .CLK(held_clock));
  DFFHQNx1_ASAP7_75t_R flop_2 (.QN(q_n[2]), .D(d[2]), .CLK(clock_buffered));
  DFFHQNx1_ASAP7_75t_R flop_3 (.QN(q_n[3]), .D(d[3]), .CLK(clk));
  INVx1_ASAP7_75t_R q_inverter_0 (.Y(q[0]), .A(q_n[0]));
  INVx1_ASAP7_75t_R q_inverter_1 (.Y(q[1]), .A(q_n[1]));
  INVx1_ASAP7_75t_R q_inverter_2 (.Y(q[2]), .A(q_n[2]));
  INVx1_ASAP7_75t_R q_inverter_3 (.Y(q[3]), .A(q_n[3]));
endmodule
