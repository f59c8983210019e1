# Placement

set previous_stage 3_spares
source flow/setup.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# Estimate routing resources
set_global_routing_layer_adjustment M2-M7 0.25

# Buffer the ports
buffer_ports

# Place for timing
global_placement -timing_driven -density 0.6

# Repair slew, capacitance and fanout
# This builds the scan_en tree, which reaches every scan flop and clock
# gate, from the shift scenes where scan_en is free.
estimate_parasitics -placement
repair_design {*}$router_options(repair_design)
buffer_inputs

# Move macro clock gates beside their macro clock pins
# The placer leaves a macro's own clock gate near its enable logic, up to
# 60 um from the pin, and that wire then dominates the macro's clock
# latency. Each gate moves 3 um off the pin and is legalized below. It is
# also sized up, because the macro clock pin alone is 25 fF, which gave an
# ICGx2 a 200 ps slew.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {[$pin_box xMin] <= [$macro_box xMin] ? [$macro_box xMin] - 3000 : [$macro_box xMax] + 2000}]
    set y [expr {max([$macro_box yMin], [$pin_box yMin] - 1000)}]
    set gate [$driver getInst]
    $gate setLocation $x $y
    regsub {^ICGx[0-9p]+_} [[$gate getMaster] getName] ICGx5_ strong
    $gate swapMaster [$db findMaster $strong]
  }
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
  -fields {slew capacitance fanout} > $report_dir/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack > $report_dir/3_place_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

# Save the placement
global_connect
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
puts "place: saved $build_dir/3_place.odb"

# Check routing demand
global_route -allow_congestion -congestion_report_file $report_dir/3_place_congestion.rpt
