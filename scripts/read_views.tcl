# Read-back of the hand-off views

set design jacamar_dsra
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {slow typical fast}
set failures 0

proc fail {message} {
  global failures
  puts "read_views: FAIL $message"
  incr failures
}

# Read the timing models, one corner each
define_corners {*}$corners
foreach corner $corners {
  set file $::env(VIEW_LIB_[string toupper $corner])
  if {[catch {read_liberty -corner $corner $file} message]} {
    fail "$file cannot be read: $message"
    continue
  }
  set cells [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cells] != 1} {
    fail "$file has no cell $design in library ${design}_$corner"
    continue
  }
  set cell [lindex $cells 0]

  # Count its port bits and arcs
  set bits {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [get_name [$members next]]
      }
      $members finish
    } else {
      lappend bits [get_name $port]
    }
  }
  $iterator finish
  set lib_bits($corner) [lsort $bits]
  set lib_arcs($corner) [llength [$cell timing_arc_sets]]
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  puts "read_views: $file: [llength $bits] port bits, $lib_arcs($corner) arcs"
  dict for {role count} $roles {
    puts "read_views:   $count $role"
  }
}
foreach corner {typical fast} {
  if {![info exists lib_bits(slow)] || ![info exists lib_bits($corner)]} {
    continue
  }
  if {$lib_bits($corner) ne $lib_bits(slow) || $lib_arcs($corner) != $lib_arcs(slow)} {
    fail "the $corner model's ports or arcs differ from the slow one's"
  }
}

# Read the abstract over the kit's technology
set lef $::env(VIEW_LEF)
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $lef} message]} {
  fail "$lef cannot be read: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$lef has no macro $design"
  puts "read_views: $failures failures"
  exit 1
}

# Count the abstract's pins and obstructions
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "[$mterm getName] [$mterm getSigType] on [lsort -unique $layers]"
  } else {
    lappend signals [$mterm getName]
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [[$box getTechLayer] getName]
}
puts "read_views: $lef: [$master getName] [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
  [llength $signals] signal pins, obstructions on [lsort -unique -dictionary $obstructions]"
foreach supply $supplies {
  puts "read_views:   supply $supply"
}
if {[llength $supplies] != 2} {
  fail "$lef has [llength $supplies] supply pins, not VDD and VSS"
}

# Match the abstract's pins with the models' ports
if {[info exists lib_bits(slow)] && [lsort $signals] ne $lib_bits(slow)} {
  set missing [llength [lmap name $lib_bits(slow) { if {$name in $signals} continue; set name }]]
  fail "the abstract's [llength $signals] signal pins differ from the models' [llength $lib_bits(slow)] ports ($missing missing)"
}
if {$failures} {
  puts "read_views: $failures failures"
  exit 1
}

# Link a wrapper that holds the block
set buses {}
foreach name $signals {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict set buses $base [expr {max($index, [dict exists $buses $base] ? [dict get $buses $base] : 0)}]
  } else {
    dict set buses $name -1
  }
}
set wrapper $::env(READ_BACK_DIR)/wrapper.v
set stream [open $wrapper w]
puts $stream "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
foreach mterm [$master getMTerms] {
  set io([regsub {\[\d+\]$} [$mterm getName] {}]) [string tolower [$mterm getIoType]]
}
dict for {name last} $buses {
  set range [expr {$last >= 0 ? "\[$last:0\] " : ""}]
  puts $stream "  $io($name) $range$name;"
}
puts $stream "  $design u_block ([join [lmap name [dict keys $buses] { string cat ".$name" "($name)" }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${design}_wrapper
puts "read_views: linked $wrapper, [llength [get_cells *]] instance of $design"

# Time the wrapper through each model
# The clocks are propagated, so that the arcs count the block's own tree.
# A clock-to-output that does not fall from slow to fast means that a model
# was written with the wrong corner loaded.
create_clock -name clk -period $::env(CORE_PERIOD_PS) [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports {clk ring_clk scan_clk}]]
set_output_delay 0 -clock clk [all_outputs]
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]
foreach side {max min} word {latest earliest} {
  set last 0
  foreach corner $corners {
    set path_end [lindex [find_timing_paths -path_delay $side -corner $corner -to [all_outputs]] 0]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    set endpoint [get_full_name [[$path_end vertex] pin]]
    puts [format "read_views: %s corner, %s output %s at %.1f ps after its clock" $corner $word $endpoint $arrival]
    if {$last && $arrival >= $last} {
      fail "the $corner corner's $word output is no earlier than the one before it"
    }
    set last $arrival
  }
}

if {$failures} {
  puts "read_views: $failures failures"
  exit 1
}
puts "read_views: models and abstract read back"
