# Clock tree

set previous_stage 3_place
source flow/setup.tcl
source flow/scan_chains.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# Build the core and ring trees
# Every macro has a clock gate of its own, which the tree builder balances
# as one more gated branch of the register tree. The macro pins stay on
# their nets, because taken off during the build they ended 40 ps behind
# the registers. No tree wire runs more than 60 um between two cells,
# because an unbounded trunk of 283 um reached the 60 ps slew limit at TT.
clock_tree_synthesis -sink_clustering_size 24 -distance_between_buffers 60 \
  {*}$router_options(clock_tree_synthesis)

# Time the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Stitch the chains again by clock subtree
# Neighbours on a chain then share a leaf net or a nearby leaf, so shift
# paths see little skew and need few hold buffers.
unstitch_chains
set domain [scan_domains]
set first_stage [first_stages $domain]
set order [concat [clock_tree_order clk $domain] [clock_tree_order ring_clk $domain]]
if {[llength $order] != [dict size $domain]} {
  error "cts: the clock trees reach [llength $order] of [dict size $domain] scan flops"
}
set arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  dict set arrivals [string range [get_full_name $pin] 0 end-4] [get_property $pin arrival_max_rise]
}
stitch_chains $order $domain $first_stage $build_dir/scan_chains.txt $arrivals
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/4_cts_skew.rpt
report_clock_skew -hold >> $report_dir/4_cts_skew.rpt
report_clock_latency >> $report_dir/4_cts_skew.rpt

# Repair setup, then hold at the fast corner
# A small hold margin covers the extraction after routing.
repair_timing -setup
repair_timing -hold -hold_margin 10 {*}$router_options(repair_timing_hold)
buffer_inputs

# Legalize
detailed_placement
check_placement -verbose

# Report timing behind the tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $report_dir/4_cts_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# Save the tree
global_connect
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
puts "cts: saved $build_dir/4_cts.odb"
