# Clock tree

set previous_stage 3_place
source flow/setup.tcl
source flow/scan_chains.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# Find the clock roots and the unit gates
# Each clock port reaches its root multiplexer through its input buffer.
set block [ord::get_db_block]
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc clock_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [net_loads $net]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [output_net $inst]
  }
}
set core_mux [clock_root clk]
set core_net [output_net $core_mux]
set unit_gates {}
foreach iterm [net_loads $core_net] {
  if {[string match *_root_gate.u_gate [[$iterm getInst] getName]]} {
    lappend unit_gates [$iterm getInst]
  }
}
if {[llength $unit_gates] != 4} {
  error "cts: found [llength $unit_gates] unit gates on [$core_net getName], not 4"
}

# Collect the clock pins behind a net
# Buffers, inverters (the tree builder's CKINVDC cells too) and the clock
# pins of gates pass the clock on. A CKINVDC input counted as a pin took the
# shift clock's falling edge, 5.59 ns, into the estimate.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master] ||
        ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      lappend sinks {*}[clock_sinks [output_net $inst]]
    } elseif {![string match ICG* $master]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Derive the trunk cell spacing
# A trunk wire ends at the next trunk cell. Its far-end slew at the slow
# corner is the driver's own slew for the wire's load, with the wire's RC
# step added in quadrature, and the spacing is the longest wire that stays
# within the target.
set trunk_cell BUFx16f_ASAP7_75t_R
set trunk_slew_target 40.0
set driver_slew_base 7.7
set driver_slew_per_ff 0.98
set trunk_input_ff 2.18
set trunk_wire_kohm_per_um [expr {0.0118619 / 2}]
set trunk_wire_ff_per_um 0.20
set trunk_spacing 0
for {set length 10} {$length <= 300} {incr length 5} {
  set load [expr {$trunk_wire_ff_per_um * $length + $trunk_input_ff}]
  set driver_slew [expr {$driver_slew_base + $driver_slew_per_ff * $load}]
  set wire_slew [expr {2.2 * $trunk_wire_kohm_per_um * $length *
    ($trunk_wire_ff_per_um * $length / 2 + $trunk_input_ff)}]
  if {hypot($driver_slew, $wire_slew) > $trunk_slew_target} {
    break
  }
  set trunk_spacing $length
}
puts "cts: trunk cells at most $trunk_spacing um apart"

# Place the root multiplexer and the unit gates
# They stand together at the middle of the core clock's sinks, so that each
# unit's trunk runs behind its gate and is stopped with it.
lassign [centroid [clock_sinks $core_net]] root_x root_y
puts [format "cts: core clock root at (%.1f, %.1f)" $root_x $root_y]
place_inst -name [$core_mux getName] -location [list $root_x $root_y]
set row_height 0.27
set gate_pitch 3.0
set index 0
foreach gate $unit_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
  place_inst -name [$gate getName] -location [list \
    [expr {$root_x + $gate_pitch * ($index - 1.5)}] [expr {$root_y + 4 * $row_height}]]
  incr index
}

# Group each unit's loads into sink clusters
# A load is a register, a leaf gate or a macro gate on the unit gate's net,
# weighted by the clock pins behind it. Clusters are added until no load lies
# farther than half the trunk spacing from its cluster's middle, so the tree
# below each tap stays within the reach of one trunk wire.
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc cluster_loads {loads reach} {
  for {set count 1} {$count <= 6} {incr count} {
    set centers [list [weighted_middle $loads]]
    while {[llength $centers] < $count} {
      set farthest [lindex [lsort -real -decreasing -index 0 [lmap load $loads {
        list [tcl::mathfunc::min {*}[lmap center $centers {manhattan [lrange $load 1 2] $center}]] {*}[lrange $load 1 2]
      }]] 0]
      lappend centers [lrange $farthest 1 2]
    }
    for {set round 0} {$round < 20} {incr round} {
      set members [lrepeat $count {}]
      foreach load $loads {
        set distances [lmap center $centers {manhattan [lrange $load 1 2] $center}]
        set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        lset members $nearest [concat [lindex $members $nearest] [list $load]]
      }
      set members [lsearch -all -inline -not -exact $members {}]
      set centers [lmap group $members {weighted_middle $group}]
    }
    set worst 0
    foreach group $members center $centers {
      foreach load $group {
        set worst [expr {max($worst, [manhattan [lrange $load 1 2] $center])}]
      }
    }
    if {$worst <= $reach} {
      break
    }
  }
  return [list $centers $members]
}
proc weighted_middle {loads} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0
  foreach load $loads {
    lassign $load iterm x y weight
    set sum_x [expr {$sum_x + $x * $weight}]
    set sum_y [expr {$sum_y + $y * $weight}]
    incr total $weight
  }
  return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

# Lay a trunk from a point to the given load pins
# The last cell, the tap, drives the pins, and the cells before it stand
# evenly spaced back to the start, the first of them at the start itself, so
# that every trunk wire has a trunk cell as its driver. Trunk wires get
# double width and spacing.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
proc build_trunk {name start tap pins} {
  global trunk_cell trunk_spacing
  set length [manhattan $start $tap]
  set count [expr {max(1, int(ceil($length / $trunk_spacing)))}]
  puts [format "cts: %s trunk to (%.1f, %.1f), %d loads, %.1f um, %d cells" \
    $name {*}$tap [llength $pins] $length [expr {$count + 1}]]
  set cells [list [insert_buffer -load_pins $pins -buffer_cell $trunk_cell -location $tap \
    -buffer_name $name -net_name $name]]
  for {set step [expr {$count - 1}]} {$step >= 0} {incr step -1} {
    set x [expr {[lindex $start 0] + ([lindex $tap 0] - [lindex $start 0]) * $step / double($count)}]
    set y [expr {[lindex $start 1] + ([lindex $tap 1] - [lindex $start 1]) * $step / double($count)}]
    lappend cells [insert_buffer -load_pins [get_pins [[lindex $cells end] getName]/A] \
      -buffer_cell $trunk_cell -location [list $x $y] -buffer_name $name -net_name $name]
  }
  foreach cell $cells {
    assign_ndr -ndr clock_trunk -net [[[$cell getITerm [[$cell getMaster] findMTerm A]] getNet] getName]
  }
  return $cells
}
proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Build each unit's trunk
# A unit gets one trunk from its gate to each of its sink clusters, and the
# tree builder starts each cluster's tree at its tap.
set trunk_cells {}
foreach gate $unit_gates {
  regexp {u_(\w+)_root_gate} [$gate getName] -> unit
  set loads {}
  foreach iterm [net_loads [output_net $gate]] {
    set inst [$iterm getInst]
    set weight 1
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set weight [llength [clock_sinks [output_net $inst]]]
    }
    lappend loads [list $iterm {*}[centroid [list $iterm]] [expr {max(1, $weight)}]]
  }
  lassign [cluster_loads $loads [expr {$trunk_spacing / 2.0}]] taps members
  foreach tap $taps group $members {
    set pins [lmap load $group {pin_of [lindex $load 0]}]
    lappend trunk_cells {*}[build_trunk clock_trunk_$unit [list $root_x $root_y] $tap $pins]
  }
}

# Fix the root and the trunks
detailed_placement
foreach inst [concat [list $core_mux] $unit_gates $trunk_cells] {
  $inst setPlacementStatus LOCKED
}

# Drive each macro clock pin from its gate alone
set macro_nets {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    regsub {^ICGx[0-9p]+_ASAP7_75t_[A-Z]+} [[$gate getMaster] getName] ICGx5_ASAP7_75t_R strong
    $gate swapMaster [[ord::get_db] findMaster $strong]
    lappend macro_nets [[$iterm getNet] getName]
  }
}
puts "cts: [llength $macro_nets] macro clock nets left to their gates"
set_cts_config -skip_nets $macro_nets

# Build the unit trees and the ring tree
# Every macro has a clock gate of its own, which the tree builder balances
# as one more gated branch of the register tree. The macro pins stay on
# their nets, because taken off during the build they ended 40 ps behind
# the registers. The builder balances the four units against one another
# and against the ungated registers at the root. CLOCK_TREE_OPTIONS adds
# options to the builder for a trial; no configuration sets it.
set tree_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
  set tree_options $::env(CLOCK_TREE_OPTIONS)
}
clock_tree_synthesis -sink_clustering_size 24 {*}$router_options(clock_tree_synthesis) {*}$tree_options

# Buffer long clock wires
# The tree builder's own cells are weaker than the trunk cells, and a few
# of its wires, such as the shift clock's from the south edge, ran longer
# than the trunk spacing.
repair_clock_nets -max_wire_length $trunk_spacing

# Time the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Check the balance of the units
# Each unit's mean arrival at the slow corner must lie within 20 ps of the
# others', or one unit's registers start late against the rest.
set means {}
foreach gate $unit_gates {
  set sum 0.0
  set count 0
  set early 1e9
  set late -1e9
  foreach iterm [clock_sinks [output_net $gate]] {
    set pin [pin_of $iterm]
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  set mean [expr {$sum / $count}]
  lappend means $mean
  puts [format "cts: %s unit, %d clock pins, arrival %.1f to %.1f ps, mean %.1f ps" \
    [$gate getName] $count $early $late $mean]
}
set unit_spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts [format "cts: unit mean arrivals within %.1f ps" $unit_spread]
if {$unit_spread > 20} {
  error "cts: unit mean arrivals differ by [format %.1f $unit_spread] ps"
}

# Delay early leaf nets
# The tree builder puts a few registers on small leaf nets of their own,
# which arrive up to 30 ps before the rest. A buffer in front of those more
# than 20 ps ahead of the core clock's mean brings them back into the band.
# With CLOCK_DELAY_REACH (um) the early pins of a net are grouped so that
# none lies farther than that from its group's middle, and each group gets
# a buffer of its own. No configuration sets it: one buffer for three pins
# up to 76 um apart ended 1.5 ps under the 900 MHz grade's slew margin at
# TT, and split it met the margin but cost setup slack (run r18).
set arrivals [dict create]
set sum 0.0
set sinks [clock_sinks $core_net]
foreach iterm $sinks {
  set pin [pin_of $iterm]
  set arrival [get_property $pin arrival_max_rise]
  dict set arrivals $iterm $arrival
  set sum [expr {$sum + $arrival}]
}
set core_mean [expr {$sum / [llength $sinks]}]
set early_nets [dict create]
dict for {iterm arrival} $arrivals {
  if {$arrival < $core_mean - 20 && ![[$iterm getInst] isBlock]} {
    dict lappend early_nets [[$iterm getNet] getName] $iterm
  }
}
set delay_reach 0
if {[info exists ::env(CLOCK_DELAY_REACH)] && $::env(CLOCK_DELAY_REACH) ne ""} {
  set delay_reach $::env(CLOCK_DELAY_REACH)
}
dict for {net iterms} $early_nets {
  if {$delay_reach > 0} {
    set loads [lmap iterm $iterms {list $iterm {*}[centroid [list $iterm]] 1}]
    lassign [cluster_loads $loads $delay_reach] centers groups
  } else {
    set groups [list [lmap iterm $iterms {list $iterm}]]
  }
  foreach group $groups {
    set pins [lmap load $group {pin_of [lindex $load 0]}]
    puts "cts: delaying [llength $pins] clock pins on $net"
    insert_buffer -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_R -buffer_name clock_delay -net_name clock_delay
  }
}
if {[dict size $early_nets] > 0} {
  estimate_parasitics -placement
}

# Stitch the chains again by clock subtree
# Neighbours on a chain then share a leaf net or a nearby leaf, so shift
# paths see little skew and need few hold buffers.
unstitch_chains
set domain [scan_domains]
set first_stage [first_stages $domain]
set order [concat [clock_tree_order clk $domain] [clock_tree_order ring_clk $domain]]
if {[llength $order] != [dict size $domain]} {
  error "cts: the clock trees reach [llength $order] of [dict size $domain] scan flops"
}
set arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  dict set arrivals [string range [get_full_name $pin] 0 end-4] [get_property $pin arrival_max_rise]
}
stitch_chains $order $domain $first_stage $build_dir/scan_chains.txt $arrivals
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/4_cts_skew.rpt
report_clock_skew -hold >> $report_dir/4_cts_skew.rpt
report_clock_latency >> $report_dir/4_cts_skew.rpt

# Repair setup, then hold at the fast corner
# A small hold margin covers the extraction after routing.
repair_timing -setup
repair_timing -hold -hold_margin 10 {*}$router_options(repair_timing_hold)
buffer_inputs

# Size the delay buffers to their loads
# A BUFx2 gives the most delay, but in front of more than four clock pins
# its edge comes too close to the slew limit. This comes after the repairs,
# like the next step.
foreach inst [$block getInsts] {
  if {![string match clock_delay* [$inst getName]]} {
    continue
  }
  set count [llength [net_loads [output_net $inst]]]
  if {$count > 4} {
    $inst swapMaster [[ord::get_db] findMaster [expr {$count <= 12 ? "BUFx4f_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R"}]]
    puts "cts: [$inst getName] sized for $count clock pins"
  }
}

# Split the shift clock's long wires
# scan_clk enters on the south edge, 183 um from the root multiplexer, and
# the tree builder drove that run with its own cells. Each wire of the run
# that is longer than half the trunk spacing gets a trunk cell at its
# middle. This comes after the repairs, since it touches no path of the
# functional mode.
set net [[$block findBTerm scan_clk] getNet]
set split 0
while {1} {
  set loads [net_loads $net]
  if {[llength $loads] != 1 || ![regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set load [[lindex $loads 0] getInst]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set from [centroid [list $driver]]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set from [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  set to [centroid [lindex $loads 0]]
  if {[manhattan $from $to] > $trunk_spacing / 2.0} {
    set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    insert_buffer -net [$net getName] -buffer_cell $trunk_cell -location $middle \
      -buffer_name clock_entry_scan_clk -net_name clock_entry_scan_clk
    incr split
  }
  set net [output_net $load]
}
puts "cts: $split shift clock wires split with $trunk_cell"

# Size up weak drivers of long clock nets
# A clock net is long when its pins span more than three quarters of the
# trunk spacing. Driven by a gate below x5 or a buffer below x6, such a net
# of the 900 MHz grade ended within 9 ps of the 60 ps slew limit at TT after
# routing (a leaf gate driving five buffers over 118 um). Each driver goes
# one step up only, because a faster branch of the root's own net moved its
# registers 16 ps earlier. This comes after the repairs, like the steps
# above.
set weak {^(ICGx[1-4]|BUFx[2-4])_ASAP7}
set sized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $weak $master] || (![string match clkbuf* [$inst getName]] && ![string match ICG* $master])} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
  if {$span > 0.75 * $trunk_spacing} {
    set stronger [regsub {^(ICGx[1-4]|BUFx[2-4])_} $master [expr {[string match ICG* $master] ? "ICGx5_" : "BUFx6f_"}]]
    puts "cts: [$inst getName] $master to $stronger for [format %.1f $span] um of clock net"
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr sized
  }
}
puts "cts: $sized weak drivers of long clock nets sized up"

# Legalize
detailed_placement
check_placement -verbose

# Report timing behind the tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $report_dir/4_cts_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# Save the tree
global_connect
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
puts "cts: saved $build_dir/4_cts.odb"
