# Parasitic extraction of the final layout

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)

if {![file exists $def_file]} {
  puts "extract_parasitics: missing layout $def_file"
  exit 2
}

# Read technology, cells, macros and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
puts "extract_parasitics: reading $def_file"
read_def $def_file

# Extract with the kit's single rule set
# The kit has one set of extraction rules, so every corner reads this file.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir [file dirname $spef_file]
write_spef $spef_file
puts "extract_parasitics: wrote $spef_file"
