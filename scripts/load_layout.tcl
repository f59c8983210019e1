# Layout, libraries and parasitics for the checks

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64}

# Read one corner's cell and macro views
# The macros have a typical view only, so every corner takes it.
proc read_corner_libraries {corner process} {
  global platform macro_masters
  foreach vt {RVT LVT SLVT} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*] {
      read_liberty -corner $corner $file
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# Read the layout and its parasitics
# CHECK_CORNERS lists corner:process pairs. The kit has a single set of
# extraction rules, so every corner reads the one file CHECK_SPEF.
proc load_layout {check} {
  global platform macro_masters
  set def_file $::env(CHECK_DEF)
  if {![file exists $def_file]} {
    error "missing layout $def_file"
  }
  set corners {}
  set processes {}
  foreach pair $::env(CHECK_CORNERS) {
    lassign [split $pair :] corner process
    lappend corners $corner
    lappend processes $process
  }
  define_corners {*}$corners
  foreach corner $corners process $processes {
    read_corner_libraries $corner $process
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  puts "$check: reading $def_file"
  read_def $def_file

  set spef $::env(CHECK_SPEF)
  if {![file exists $spef]} {
    error "missing parasitics $spef"
  }
  foreach corner $corners {
    puts "$check: reading $spef for corner $corner"
    read_spef -corner $corner $spef
  }
  return $corners
}

# Read one mode's constraints with the built tree
proc load_mode {check sdc} {
  if {![file exists $sdc]} {
    error "missing constraints $sdc"
  }
  set ::clock_tree_built 1
  puts "$check: reading $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
