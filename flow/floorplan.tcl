# Floorplan

source flow/setup.tcl

# Outline the core at 3:2
# The core is sized for 53% utilization of the routed block. Both sides
# are multiples of 2.16 um, so rows and M4 tracks repeat at the core edges.
set core_width 244.08
set core_height 162.00
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Find macros by master, in the order of their instance names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place a macro by its lower left corner in core coordinates
# Positions are kept on the 0.048 um M4 track pitch in y, so every macro
# pin lies on an M4 track. A mirrored macro moves right by less than one
# M5 pitch until its pin edge lies 24 nm past an M5 track. Its pins sit
# 24 nm from power pins, and with the edge 4 to 8 nm past a track the
# router left spacing faults at the register file pins that never closed.
proc place_in_core {name x y orient} {
  global margin
  set inst [[ord::get_db_block] findInst $name]
  set x [expr {$margin + $x}]
  if {$orient eq "MY"} {
    set edge [expr {$x + [[$inst getMaster] getWidth] / 1000.0 - 0.012}]
    set step [expr {round(fmod(0.024 - fmod($edge, 0.048) + 0.048, 0.048) * 1000) / 1000.0}]
    set x [expr {$x + $step}]
  }
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {$margin + round($y / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts [format "floorplan: %-18s %-4s at %8.3f %8.3f  %s" \
    [[$inst getMaster] getName] $orient $x $y $name]
  return [expr {$x - $margin}]
}

# Check the macro count
set bitload [macros_of fakeram_256x128]
set steering [macros_of fakeram_256x64]
set queue_state [macros_of fakeregfile_128x64]
set capacity [macros_of fakeram7_128x64]
if {[llength $bitload] != 6 || [llength $steering] != 4 ||
    [llength $queue_state] != 2 || [llength $capacity] != 1} {
  error "floorplan: expected 6, 4, 2 and 1 macros, found [llength $bitload],\
    [llength $steering], [llength $queue_state] and [llength $capacity]"
}

# Place bit-loading pairs along the south edge
# Macro pins lie on the west edge of an R0 macro, so each pair is an MY
# macro and an R0 macro that face one channel. Pairs stand back to back,
# placed from the east edge westwards so that each R0 macro abuts the
# mirrored macro east of it exactly.
set bitload_width 16.72
set bitload_height 84.0
set bitload_channel 25.92
set right_x [expr {$core_width - $bitload_width}]
foreach pair {2 1 0} {
  place_in_core [lindex $bitload [expr {2 * $pair + 1}]] $right_x 0 R0
  set left_x [place_in_core [lindex $bitload [expr {2 * $pair}]] \
    [expr {$right_x - $bitload_channel - $bitload_width}] 0 MY]
  set right_x [expr {$left_x - $bitload_width}]
}
set bitload_west $left_x

# Place steering banks 2x2 in the southwest corner
# Bank 0 is the west column and bank 1 the east column, their pins facing a
# channel that opens north towards the ingress. The lowest pin of a macro
# sits 48 nm above its edge, so stacked macros keep a 0.96 um gap for the
# router to reach it.
set steering_width 16.72
set steering_height 42.0
set steering_gap 0.96
set steering_channel 20.52
set steering_east [expr {2 * $steering_width + $steering_channel}]
set steering_north [expr {2 * $steering_height + $steering_gap}]
if {$steering_east > $bitload_west} {
  error "floorplan: the steering banks overlap the bit-loading row"
}
foreach name $steering index {0 1 2 3} {
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [expr {$column * ($steering_width + $steering_channel)}]
  set y [expr {$row * ($steering_height + $steering_gap)}]
  place_in_core $name $x $y [expr {$column == 0 ? "MY" : "R0"}]
}

# Place queue state in the northeast corner
# The granted and allowance register files face each other across the
# channel that holds the credit loop, above the grant ports.
set queue_width 8.36
set queue_height 33.6
set queue_channel 19.44
set granted [lsearch -inline -glob $queue_state *grant*]
set allowance [lsearch -inline -glob $queue_state *allow*]
if {$granted eq "" || $allowance eq ""} {
  error "floorplan: cannot tell the granted and allowance macros apart in $queue_state"
}
set queue_west [expr {$core_width - 2 * $queue_width - $queue_channel}]
place_in_core $granted $queue_west [expr {$core_height - $queue_height}] MY
place_in_core $allowance [expr {$core_width - $queue_width}] \
  [expr {$core_height - $queue_height}] R0

# Place the capacity macro on the north edge
# It stands between the accumulators above the middle pair and the credit
# engine, its pins facing west towards the write-back, with room for the
# sweep between its back and the granted register file.
set capacity_width 16.72
set capacity_height 21.6
set sweep_width 30.72
set capacity_x [expr {$queue_west - $sweep_width - $capacity_width}]
place_in_core [lindex $capacity 0] $capacity_x \
  [expr {$core_height - $capacity_height}] R0

# Cut rows and insert taps
# Row pieces under 14 um would get no tap, so they are dropped.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 2.16 -halo_width_y 1.08 -row_min_width 14

# Constrain pins to their edges
# West and east pins stay clear of the macros there, whose obstructions
# cover M1 to M4. The test pins use the gap between the steering banks and
# the bit-loading row, where no row is cut.
set pin_low [expr {$margin + 2.0}]
set desc_low [expr {$margin + $steering_north + 3.0}]
set desc_high [expr {$margin + $core_height - 2.0}]
set grant_low [expr {$margin + $bitload_height + 3.0}]
set grant_high [expr {$margin + $core_height - $queue_height - 3.0}]
set north_low [expr {$margin + 4.0}]
set north_high [expr {$margin + $capacity_x - 4.0}]
set south_low [expr {$margin + $steering_east + 1.0}]
set south_high [expr {$margin + $bitload_west - 1.0}]
set_io_pin_constraint -pin_names [get_ports desc_*] -region left:$desc_low-$desc_high
set_io_pin_constraint -pin_names [get_ports gnt*] -region right:$grant_low-$grant_high
set_io_pin_constraint \
  -pin_names [get_ports {upd_* ring_* clk rst_n}] \
  -region top:$north_low-$north_high
set_io_pin_constraint \
  -pin_names [get_ports {scan_* bist_* test_mode}] \
  -region bottom:$south_low-$south_high

# Place the pins, or take them from a released abstract
# The pin placer places each edge's pins by the netlist's wire length, so
# another grade's netlist would move them. PIN_ABSTRACT names the abstract
# whose signal pins the block must keep, layer, shape and place.
if {[info exists ::env(PIN_ABSTRACT)] && $::env(PIN_ABSTRACT) ne ""} {
  set stream [open $::env(PIN_ABSTRACT)]
  set shapes [dict create]
  set pin ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set pin_layer $layer
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict set shapes $pin [list $pin_layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $stream
  set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
  }]]
  if {[lsort [dict keys $shapes]] ne $ports} {
    error "floorplan: the pins of $::env(PIN_ABSTRACT) are not the block's ports"
  }
  dict for {name shape} $shapes {
    lassign $shape layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
  }

  # Stop on a pin that the placer moved off its shape
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![dict exists $shapes [$bterm getName]]} {
      continue
    }
    lassign [dict get $shapes [$bterm getName]] layer x0 y0 x1 y1
    set want [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    set boxes [lmap bpin [$bterm getBPins] {
      lmap box [$bpin getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
    }]
    if {[join $boxes] ne [list [concat $layer $want]]} {
      error "floorplan: pin [$bterm getName] stands at [join $boxes], not [concat $layer $want]"
    }
  }
  puts "floorplan: [dict size $shapes] pins placed as in $::env(PIN_ABSTRACT)"
} else {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
}

# Build the power grid
source flow/pdn.tcl

# Save the floorplan
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
puts "floorplan: saved $build_dir/2_floorplan.odb"
