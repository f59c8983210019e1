# Finishing

set previous_stage 5_route
set ::clock_tree_built 1
source flow/setup.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# Fill the rows
# Decap cells are left out, because added after routing they can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Check antennas
check_antennas -report_file $report_dir/6_final_antenna.rpt
report_design_area

# Save the final block
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc
puts "finish: saved $build_dir/6_final.odb"

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $report_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $report_dir/6_final_hold.rpt
report_clock_skew -setup > $report_dir/6_final_skew.rpt
report_clock_skew -hold >> $report_dir/6_final_skew.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
