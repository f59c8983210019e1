# Global routing and repair

set previous_stage 4_cts
set ::clock_tree_built 1
source flow/setup.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# Route globally
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report_dir/5_groute_congestion.rpt

# Repair timing on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$router_options(repair_design)

# Size up the inverters in the root clock muxes
# Synthesis shares each mux's inverted test_mode with other logic. Case
# analysis holds that net constant, so repair leaves it alone, and its x1
# driver ended 5% over the slow corner's slew limit at a fanout of 10.
set strong_inverter [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_*_clock_mux.*} [$inst getName]] &&
      [string match {INVx1_*} [[$inst getMaster] getName]]} {
    puts "route: sizing up [$inst getName]"
    $inst swapMaster $strong_inverter
  }
}
repair_timing -setup

# Hold the scan inputs 20 ps earlier for the hold repair
# The long wires from the scan input pins to the chain heads came out up to
# 15 ps faster after detailed routing than on global routes, so these ends
# get a margin of their own. The constraints are read again afterwards.
foreach {mode clock} {func clk shift scan_clk bist clk} {
  set_mode $mode
  set_input_delay {*}[at_mean_arrival $clock] -min -20 [get_ports {scan_in[*]}]
}

# Hold the grant inputs earlier in shift mode where the grade asks
# The 900 MHz grade speeds up the paths from the grant inputs to meet their
# absolute budget in a shorter cycle. In shift mode, where the tester drives
# them on scan_clk, gnt2_ready then missed hold by 4.7 ps at SS after
# routing. A margin on every tester input took 482 hold buffers and the
# block past 53%, and 20 ps on the grant inputs cost them 33 ps of setup.
if {[info exists ::env(GRANT_HOLD_MARGIN)] && $::env(GRANT_HOLD_MARGIN) ne ""} {
  set_mode shift
  set_input_delay {*}[at_mean_arrival scan_clk] -min -$::env(GRANT_HOLD_MARGIN) [get_ports gnt*_ready]
}
set_mode func
repair_timing -hold -hold_margin 15 {*}$router_options(repair_timing_hold)
read_constraints
buffer_inputs
detailed_placement
global_route -end_incremental
check_placement -verbose

# Stop when the cells outgrow the outline
# Both grades share an outline sized for 53% of the core, decaps and fill
# excluded, and this stage's hold repair is the last to add cells.
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DECAP* [$master getName]]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "groute: utilization %.2f%% of the core" $utilization]
if {$utilization > 53.0} {
  error "groute: the cells fill [format %.2f $utilization]% of the core, over the 53% of the outline"
}

# Save the repaired block
global_connect
write_db $build_dir/5_groute.odb
write_def $build_dir/5_groute.def
puts "groute: saved $build_dir/5_groute.odb"
