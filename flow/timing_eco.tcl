# Timing ECO on the routed block

set previous_stage 6_final
set ::clock_tree_built 1
source flow/setup.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# Time on the sign-off parasitics where they exist
# The kit has one set of extraction rules, so the slow corner's file serves
# every scene. A file older than the final block belongs to an earlier
# layout and is passed over.
set spef_file build/signoff/jacamar_dsra/parasitics/SS.spef
if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $build_dir/6_final.odb]} {
  set spef_file $build_dir/6_final.spef
}
puts "eco: reading $spef_file"
read_spef $spef_file
report_worst_slack -max
report_worst_slack -min

# Keep the placed cells where they stand
# Only cells that the repair adds or resizes may move.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair on the routed wires
remove_fillers
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Route the changed nets
detailed_route -output_drc $report_dir/7_eco_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M7
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save the ECO
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog $build_dir/7_eco.v
puts "eco: saved $build_dir/7_eco.odb"

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $report_dir/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $report_dir/7_eco_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
