# Scan insertion

set previous_stage 2_floorplan
source flow/setup.tcl
source flow/scan_chains.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Swap flops for scan flops
# SDFHx1 to x3 are the scan twins of DFFHQNx1 to x3, with the same QN
# output. Flops with an asynchronous clear (the reset synchronizers) have no
# twin and stay plain.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"

# Open every clock gate in shift
# Synthesis ties the test enable of the clock gates that it infers low, so
# the registers behind them would not shift. Those pins move to scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {[$net getBTermCount] > 0 || $driver eq "NULL" ||
        ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr opened
}
puts "scan: clock gates opened by scan_en: $opened"

# Place for stitching
global_placement -density 0.6

# Stitch by location
# The chains are stitched again by clock subtree once the tree is built.
# This first order gives placement and the checks before the tree a
# complete scan netlist.
set domain [scan_domains]
set first_stage [first_stages $domain]
set core_flops {}
set ring_flops {}
dict for {name clock} $domain {
  lappend ${clock}_flops [$block findInst $name]
}
puts "scan: [dict size $domain] scan flops, [llength $ring_flops] on the ring clock,\
  [dict size $first_stage] synchronizer first stages or port registers"
stitch_chains [concat [hilbert_order $core_flops] [hilbert_order $ring_flops]] \
  $domain $first_stage $build_dir/3_scan_chains.txt

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {[regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      puts "scan: removing unused tie cell [$inst getName]"
      odb::dbInst_destroy $inst
    }
  }
}

# Save the scan netlist
global_connect
write_db $build_dir/3_scan.odb
write_verilog $build_dir/3_scan.v
puts "scan: saved $build_dir/3_scan.odb and $build_dir/3_scan_chains.txt"
