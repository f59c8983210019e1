# Abstract and timing views of the routed block

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set process [dict get {slow SS fast FF typical TT} $corner]

# Read one corner only, because with several loaded every view gets the
# slow corner's clock-to-output
read_db $::env(LAYOUT_DB)
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Time the built tree with extracted wires and no port drivers
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/func.sdc
read_spef $::env(LAYOUT_SPEF)

write_timing_model -library_name jacamar_dsra_$corner $views/jacamar_dsra_$corner.lib
puts "write_views: $views/jacamar_dsra_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/jacamar_dsra.lef
  puts "write_views: $views/jacamar_dsra.lef"
}
