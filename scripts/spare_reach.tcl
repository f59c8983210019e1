# Reach of a spare path

set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(REACH_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Write the paths
# Registers are the block's scan flops with scan off. The long path has
# five spare levels, with a wire of the same length from the launching
# register to the group and from the group to the capturing register. The
# join path is a term joined in front of a register (an inverter and an
# OAI21), with such a wire each way, and the direct path the same two
# registers joined by a wire alone. The short paths have one spare
# inverter and no wire, into a scan flop and into a spare flop.
set stream [open $work/spare_paths.v w]
puts $stream {module spare_paths (input clk, input d, input t, input z,
    output q_long, output q_join, output q_short, output q_spare);
  wire w_in, n1, n2, n3, n4, w_out, j_in, j1, j_out, s_in, s_out, p_in, p_out, direct;
  SDFHx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .SE(z), .SI(z), .QN(w_in));
  AND4x1_ASAP7_75t_R g1 (.A(w_in), .B(t), .C(t), .D(t), .Y(n1));
  NAND3x1_ASAP7_75t_R g2 (.A(n1), .B(t), .C(t), .Y(n2));
  NOR3x1_ASAP7_75t_R g3 (.A(n2), .B(d), .C(d), .Y(n3));
  NAND2x1_ASAP7_75t_R g4 (.A(n3), .B(t), .Y(n4));
  OAI21x1_ASAP7_75t_R g5 (.A1(n4), .A2(d), .B(t), .Y(w_out));
  SDFHx1_ASAP7_75t_R capture (.CLK(clk), .D(w_out), .SE(z), .SI(z), .QN(q_long));
  SDFHx1_ASAP7_75t_R join_launch (.CLK(clk), .D(d), .SE(z), .SI(z), .QN(j_in));
  INVx1_ASAP7_75t_R g6 (.A(j_in), .Y(j1));
  OAI21x1_ASAP7_75t_R g7 (.A1(t), .A2(d), .B(j1), .Y(j_out));
  SDFHx1_ASAP7_75t_R join_capture (.CLK(clk), .D(j_out), .SE(z), .SI(z), .QN(q_join));
  SDFHx1_ASAP7_75t_R direct_launch (.CLK(clk), .D(d), .SE(z), .SI(z), .QN(direct));
  SDFHx1_ASAP7_75t_R direct_capture (.CLK(clk), .D(direct), .SE(z), .SI(z), .QN());
  SDFHx1_ASAP7_75t_R short_launch (.CLK(clk), .D(d), .SE(z), .SI(z), .QN(s_in));
  INVx1_ASAP7_75t_R g8 (.A(s_in), .Y(s_out));
  SDFHx1_ASAP7_75t_R short_capture (.CLK(clk), .D(s_out), .SE(z), .SI(z), .QN(q_short));
  SDFHx1_ASAP7_75t_R spare_launch (.CLK(clk), .D(d), .SE(z), .SI(z), .QN(p_in));
  INVx1_ASAP7_75t_R g9 (.A(p_in), .Y(p_out));
  DFFHQNx1_ASAP7_75t_R spare_capture (.CLK(clk), .D(p_out), .QN(q_spare));
endmodule}
close $stream

# Time both corners with the block's derates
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
create_clock -name clk -period $::env(CORE_PERIOD_PS) [get_ports clk]
set_input_delay 0 -clock clk [get_ports {d t z}]
set_input_transition 30 [get_ports {d t z}]
set_case_analysis 0 [get_ports z]
set_load 0.5 [get_nets {n1 n2 n3 n4 j1}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Sweep the wire length
# The wire has the platform's average signal resistance and capacitance
# per um (setRC.tcl), taken as a load, with its own RC delay added.
set resistance 0.0323151
set capacitance 0.173323
proc path_delay {endpoint length} {
  global resistance capacitance
  set path [find_timing_paths -to [get_pins $endpoint] -path_delay max -corner slow]
  return [expr {$::env(CORE_PERIOD_PS) - [get_property $path slack] + $resistance * $capacitance * $length * $length}]
}
puts "reach: L (um), long path at SS (ps), added by its wires, join path at SS, added by the join"
set long_base ""
foreach length {0 10 20 30 40 50 60} {
  set_load [expr {$capacitance * $length}] [get_nets {w_in w_out j_in j_out}]
  set long [path_delay capture/D $length]
  set join [path_delay join_capture/D $length]
  set direct [path_delay direct_capture/D 0]
  if {$long_base eq ""} {
    set long_base $long
  }
  puts [format "reach: %3d %7.1f %7.1f %7.1f %7.1f" $length $long [expr {$long - $long_base}] $join \
    [expr {$join - $direct}]]
}

# Time the short paths for hold
foreach endpoint {short_capture/D spare_capture/D} {
  set path [find_timing_paths -to [get_pins $endpoint] -path_delay min -corner fast]
  puts [format "reach: one inverter into %s at FF, hold slack with ideal clocks %.1f ps" \
    [get_property [get_cells [lindex [split $endpoint /] 0]] ref_name] [get_property $path slack]]
}
