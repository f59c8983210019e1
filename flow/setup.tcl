# Design setup

set design jacamar_dsra
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64}

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Read the slow and fast corners
# The macros have a typical view only, so both corners take it, and the
# constraints derate it.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  set libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libraries($corner) \
        $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$stamp.lib.gz
    }
    lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend libraries($corner) $platform/lib/NLDM/$master.lib
  }
  foreach library $libraries($corner) {
    read_liberty -corner $corner $library
  }
}

# Load the previous stage or the netlist
if {[info exists previous_stage]} {
  puts "setup: reading $build_dir/$previous_stage.odb"
  read_db $build_dir/$previous_stage.odb
} else {
  puts "setup: reading $build_dir/synth.v"
  read_verilog $build_dir/synth.v
  link_design $design
}

# Time every mode at both corners
# The functional mode keeps the two corners. Shift and BIST get scenes of
# their own before their constraints are read, because port delays count
# from the clock arrival in their mode. Repair then sees all six scenes,
# and shift hold paths, such as those from scan_en or between the ring and
# core trees, get buffers too.
set_mode func
foreach mode {shift bist} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $libraries(slow)
  define_scene ${mode}_fast -mode $mode -liberty $libraries(fast)
}
set_mode func

# Read the constraints of every mode
proc read_constraints {} {
  foreach mode {func shift bist} {
    read_sdc -mode $mode constraints/$mode.sdc
  }
}
read_constraints

# Give every input port a buffer of its own
# Buffering leaves out clock inputs and inputs under case analysis, and
# repair can leave a port on several loads, so each pass ends with this.
proc buffer_inputs {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0 || ([llength $loads] == 1 &&
        [regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
      continue
    }
    puts "setup: buffering input [$bterm getName] with [llength $loads] loads"
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_net
  }
}

# Take the router's own options
# The flow keeps to OpenROAD's commands. A file that the tools include
# names may add options that only the router in use knows, command by
# command.
array set router_options {repair_design {} clock_tree_synthesis {} repair_timing_hold {}}
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}

# Keep repair away from cells that the kit bars or scan needs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*DC_* DFFHQx4*}

# Set wire parasitics
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's average. M8 and M9 carry only the grid and get the extraction
# rules' resistance, which the platform leaves out.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Keep signals on M2 to M7
# A new floorplan sets them once its tracks exist.
if {[info exists previous_stage]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
