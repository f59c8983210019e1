# Metal-only ECO

set eco_start [clock milliseconds]
set previous_stage start
set ::clock_tree_built 1
source flow/setup.tcl
source $::env(ECO_SETTINGS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# Database names escape the brackets of bus bits
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Read the register record of synthesis
set registers [dict create]
set stream [open $::env(ECO_REGISTER_FILE)]
foreach line [split [read $stream] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] >= 5 && [lindex $fields 1] eq "kept"} {
    dict set registers [lindex $fields 0] [lrange $fields 2 4]
  }
}
close $stream

proc register_inst {name} {
  global registers block
  if {![dict exists $registers $name]} {
    error "eco: register $name is not in the register record"
  }
  set inst [$block findInst [db_name [lindex [dict get $registers $name] 0]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for register $name"
  }
  return $inst
}

# Find the copies of a register's value
# Copies are traced from its output through buffers and inverters. The
# result maps each net to its polarity, 1 for the value and 0 for its
# complement.
proc register_copies {name} {
  global registers
  lassign [dict get $registers $name] instance pin polarity
  set net [[[register_inst $name] findITerm $pin] getNet]
  set copies [dict create $net [expr {$polarity eq "inverted" ? 0 : 1}]]
  set work [list $net]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] kind]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $copies $next]} {
          dict set copies $next [expr {$kind eq "INV" ? 1 - [dict get $copies $net] : [dict get $copies $net]}]
          lappend work $next
        }
      }
    }
  }
  return $copies
}

# Pick the copy of a polarity whose driver lies nearest a point
proc nearest_copy {name copies polarity point} {
  set best ""
  foreach {net value} $copies {
    if {$value != $polarity} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set span [distance [middle [$driver getInst]] $point]
    if {$best eq "" || $span < [lindex $best 1]} {
      set best [list $net $span]
    }
  }
  if {$best eq ""} {
    error "eco: $name has no copy of polarity $polarity among [dict size $copies] nets"
  }
  return [lindex $best 0]
}

# Group the spares
# A spare is free while its output drives nothing.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  dict lappend groups $group [list $kind $index $inst [expr {[$output getNet] eq "NULL"}]]
}
puts "eco: [dict size $groups] spare groups"

# Choose the nearest group with every kind free
set target [lindex $eco_registers 0]
set register [register_inst $target]
set register_point [middle $register]
set needed [dict create]
foreach {gate kind pins} $eco_gates {
  dict incr needed $kind
}
set best ""
dict for {group members} $groups {
  set free [dict create]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member kind index inst is_free
    lassign [middle $inst] x y
    incr sum_x $x
    incr sum_y $y
    if {$is_free} {
      dict lappend free $kind $inst
    }
  }
  set enough 1
  dict for {kind count} $needed {
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} {
      set enough 0
    }
  }
  set point [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set span [distance $point $register_point]
  if {$enough && ($best eq "" || $span < [lindex $best 1])} {
    set best [list $group $span $free]
  }
}
if {$best eq ""} {
  error "eco: no spare group has the kinds that the patch needs"
}
lassign $best group span free
puts [format "eco: group %s, %.1f um from %s" $group [expr {$span / double($dbu)}] $target]

# Hold the group to the spare plan's reach
set reach [exec python3 -c {
import json, sys
print(json.load(open(sys.argv[1]))["max_distance_um"])
} flow/spare_plan.json]
if {$span > $reach * $dbu} {
  error "eco: the nearest free group lies beyond the spare plan's reach of $reach um"
}

# Assign a spare to each gate
set spares [dict create]
foreach {gate kind pins} $eco_gates {
  set list [dict get $free $kind]
  dict set spares $gate [lindex $list 0]
  dict set free $kind [lrange $list 1 end]
}

# Open the routing for the change
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# Cut the register from its old next state
set data [$register findITerm D]
set old [$data getNet]
$data disconnect
touch $old
puts "eco: $target D cut from [$old getName]"

# Connect the gates
# The spare and its tie nets are don't-touch, which also bars new
# connections, so the mark is lifted while the pins move and set again.
set copies_of [dict create]
set used_file [open $build_dir/eco_spares.txt w]
puts $used_file "# gate spare kind distance_um"
foreach {gate kind pins} $eco_gates {
  set inst [dict get $spares $gate]
  $inst setDoNotTouch 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$block findNet ${eco_prefix}$gate]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${eco_prefix}$gate]
  }
  $output connect $net
  touch $net
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $iterm disconnect
      touch $tie
    }
    if {$source eq "old"} {
      set net $old
    } elseif {[regexp {^(!?)reg:(.+)$} $source -> complement name]} {
      if {![dict exists $copies_of $name]} {
        dict set copies_of $name [register_copies $name]
      }
      set net [nearest_copy $name [dict get $copies_of $name] [expr {$complement eq "!" ? 0 : 1}] [middle $inst]]
    } elseif {[dict exists $spares $source]} {
      set net [$block findNet ${eco_prefix}$source]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${eco_prefix}$source]
      }
    } else {
      error "eco: gate $gate pin $pin has an unknown source $source"
    }
    $iterm connect $net
    touch $net
  }
  puts $used_file [format "%s %s %s %.1f" $gate [$inst getName] $kind \
    [expr {[distance [middle $inst] $register_point] / double($dbu)}]]
}
close $used_file
set last [lindex $eco_gates end-2]
$data connect [$block findNet ${eco_prefix}$last]
puts "eco: $target D now on ${eco_prefix}$last"

# Mark the spares and tie nets don't-touch again
foreach inst [dict values $spares] {
  $inst setDoNotTouch 1
}
foreach net [dict values $touched] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Route the changed nets again
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_file [open $build_dir/eco_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental

# Hold every other net
# The router may move a routed wire to make way for a new one. Nets marked
# special are taken as fixed, so every net outside the change is marked
# for the detailed route and unmarked after it.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
puts "eco: [llength $held] nets held"
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
foreach net $held {
  $net clearSpecial
}
check_antennas -report_file $report_dir/eco_antenna.rpt
global_connect
check_placement -verbose

# Save the ECO layout
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc
puts "eco: saved $build_dir/6_final.odb"

# Time the changed path on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
set endpoint [get_pins [db_name [$register getName]]/D]
report_checks -to $endpoint -path_delay max -scenes {slow shift_slow bist_slow} > $report_dir/eco_setup.rpt
report_checks -to $endpoint -path_delay min -scenes {fast shift_fast bist_fast} > $report_dir/eco_hold.rpt
proc worst_slack {endpoint delay scenes} {
  set paths [find_timing_paths -to $endpoint -path_delay $delay -scenes $scenes]
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}
set setup [worst_slack $endpoint max {slow shift_slow bist_slow}]
set hold [worst_slack $endpoint min {fast shift_fast bist_fast}]
puts [format "eco: changed path setup slack %.1f ps at SS, hold slack %.1f ps at FF" $setup $hold]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "eco: stage took [format %.1f [expr {([clock milliseconds] - $eco_start) / 1000.0}]] s"
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
  error "eco: the changed path misses its margins ($eco_setup_margin ps setup, $eco_hold_margin ps hold)"
}
