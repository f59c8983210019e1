# Routing

set previous_stage 5_decaps
set ::clock_tree_built 1
source flow/setup.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# Route globally around the decaps
# Repair ended in the global routing stage, and the decaps took only free
# sites, so the guides are made once more for the final placement.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report_dir/5_route_congestion.rpt

# Route in detail
detailed_route -output_drc $report_dir/5_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M7

# Check antennas
check_antennas -report_file $report_dir/5_route_antenna.rpt

# Save the routes
# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
puts "route: saved $build_dir/5_route.odb"

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $report_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $report_dir/5_route_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
