# Functional ECO on the routed block

set eco_start [clock milliseconds]
set previous_stage start
set ::clock_tree_built 1
source flow/setup.tcl
source $::env(ECO_SETTINGS)
source $build_dir/cone.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

# Database names escape the brackets of bus bits
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [$net getBTermCount]}]
}

# Keep the start cells where they stand
remove_fillers
set start_cells [llength [$block getInsts]]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
puts "eco: [llength $locked] of $start_cells start cells locked, fillers removed"

global_route -start_incremental

# Find the cones' inputs in the database
set touched {}
foreach name $eco_start_nets {
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name in the start database"
  }
  set nets($name) $net
  dict set touched [$net getName] $net
}

# Cut the changed registers from their old cones
set old_nets {}
foreach entry $eco_targets {
  lassign $entry owner pin label
  set iterm [[find_inst $owner] findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  lappend old_nets $net
  puts "eco: $owner $pin cut from [$net getName]"
}

# Copy the new cones
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin label} $pins {
    if {![info exists nets($label)]} {
      set nets($label) [odb::dbNet_create $block $label]
    }
    [$inst findITerm $pin] connect $nets($label)
  }
  lappend new_cells $inst
}
foreach entry $eco_targets {
  lassign $entry owner pin label
  [[find_inst $owner] findITerm $pin] connect $nets($label)
  dict set touched [$nets($label) getName] $nets($label)
}
puts "eco: [llength $new_cells] cells added"

# Remove the gates that drive nothing any more
set removed {}
set destroyed {}
set work $old_nets
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[dict exists $destroyed $net]} {
    continue
  }
  if {[net_loads $net] > 0} {
    dict set touched [$net getName] $net
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {[is_register $inst]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net &&
          [net_loads [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [$net getBTermCount] == 0} {
    dict unset touched [$net getName]
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells removed"
set removed_file [open $build_dir/eco_removed.txt w]
puts $removed_file [join $removed "\n"]
close $removed_file

# Start each new cell at the mean of its placed neighbours
# Cells inside a cone take their places from the cells around them, so a
# few rounds let the places settle from the inputs and the register.
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst ||
            ($round == 0 && [$neighbour getPlacementStatus] in {NONE UNPLACED})} {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

# Legalize the new cells alone
detailed_placement -max_displacement $eco_max_displacement
check_placement -verbose

# Reroute the nets whose pins changed
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set touched_file [open $build_dir/eco_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental

# Time the new paths on global routes
estimate_parasitics -global_routing
foreach entry $eco_targets {
  lassign $entry owner pin label
  set endpoint [get_pins [db_name $owner]/$pin]
  report_checks -to $endpoint -path_delay max -format full_clock_expanded
  report_checks -to $endpoint -path_delay min -format full_clock_expanded
}
report_worst_slack -max
report_worst_slack -min

# Route in detail
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $report_dir/eco_antenna.rpt

# Fill and let the start cells go
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_placement -verbose

# Save the ECO layout
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc
puts "eco: saved $build_dir/6_final.odb"

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
foreach entry $eco_targets {
  lassign $entry owner pin label
  report_checks -to [get_pins [db_name $owner]/$pin] -path_delay max > $report_dir/eco_setup.rpt
  report_checks -to [get_pins [db_name $owner]/$pin] -path_delay min > $report_dir/eco_hold.rpt
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "eco: stage took [format %.1f [expr {([clock milliseconds] - $eco_start) / 1000.0}]] s"
