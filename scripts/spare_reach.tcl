# Reach of a spare path

set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(REACH_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Write the paths
# The long path is a register, five spare levels and a register, with a
# wire of the same length from the launching register to the group and
# from the group to the capturing register. The short path has one spare
# inverter and no wire.
set stream [open $work/spare_paths.v w]
puts $stream {module spare_paths (input clk, input d, input t, output q_long, output q_short);
  wire w_in, n1, n2, n3, n4, w_out, s_in, s_out;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(w_in));
  AND4x1_ASAP7_75t_R g1 (.A(w_in), .B(t), .C(t), .D(t), .Y(n1));
  NAND3x1_ASAP7_75t_R g2 (.A(n1), .B(t), .C(t), .Y(n2));
  NOR3x1_ASAP7_75t_R g3 (.A(n2), .B(d), .C(d), .Y(n3));
  NAND2x1_ASAP7_75t_R g4 (.A(n3), .B(t), .Y(n4));
  OAI21x1_ASAP7_75t_R g5 (.A1(n4), .A2(d), .B(t), .Y(w_out));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(w_out), .QN(q_long));
  DFFHQNx1_ASAP7_75t_R short_launch (.CLK(clk), .D(d), .QN(s_in));
  INVx1_ASAP7_75t_R g6 (.A(s_in), .Y(s_out));
  DFFHQNx1_ASAP7_75t_R short_capture (.CLK(clk), .D(s_out), .QN(q_short));
endmodule}
close $stream

# Time both corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${process}_nldm_$stamp.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
}
read_verilog $work/spare_paths.v
link_design spare_paths
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {d t}]
set_input_transition 30 [get_ports {d t}]
set_load 0.5 [get_nets {n1 n2 n3 n4}]

# Sweep the wire length
# The wire has the platform's average signal resistance and capacitance
# per um (setRC.tcl), taken as a load, with its own RC delay added.
set resistance 0.0323151
set capacitance 0.173323
set base ""
puts "reach: wire to and from the group (um), long path at SS (ps), added by the wires (ps)"
foreach length {0 10 20 30 40 50 60} {
  set_load [expr {$capacitance * $length}] [get_nets {w_in w_out}]
  set path [find_timing_paths -to [get_pins capture/D] -path_delay max -corner slow]
  set delay [expr {1250 - [get_property $path slack] + $resistance * $capacitance * $length * $length}]
  if {$base eq ""} {
    set base $delay
  }
  puts [format "reach: %3d %7.1f %7.1f" $length $delay [expr {$delay - $base}]]
}
set path [find_timing_paths -to [get_pins short_capture/D] -path_delay min -corner fast]
puts [format "reach: short path at FF, hold slack with ideal clocks %.1f ps" [get_property $path slack]]
report_checks -to short_capture/D -path_delay min -corner fast -digits 1
