# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay out the bumps
# Each rail has bumps at a 50 um pitch, and the VSS array is offset from
# the VDD array by 25 um in both directions. The joint array is centred on
# the die with as many rows and columns as the 16 um pads allow.
set bump_pitch 50.0
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]
foreach {axis size} [list x $die_width y $die_height] {
  set steps [expr {int(($size - 16.0) / ($bump_pitch / 2))}]
  set bump_start($axis) [expr {($size - $steps * $bump_pitch / 2) / 2}]
  set bump_steps($axis) $steps
}

# Set the top straps under the bumps
# M8 and M9 repeat every 5 um with VSS 2.5 um after VDD, which puts a VDD
# strap through the centre of every VDD bump and two or more straps of each
# rail under every pad. Wide straps need 1 um to their neighbours.
set top_pitch 5.0
set top_width 1.4
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set m9_offset [expr {fmod($bump_start(x) - $core_x, $top_pitch)}]
set m8_offset [expr {fmod($bump_start(y) - $core_y, $top_pitch)}]

# Build the core grid
# M7 repeats every 5.4 um like M5 and M6, because at twice that pitch the
# estimated drop on VDD was a fifth higher.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -offset $m9_offset

# Join the layers
# Vias between M6 and M7 and between M8 and M9 get a wider cut pitch than
# the grid builder picks, which breaks the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the macros
# The macro supply pins run across the macro on M4. Straps over a macro
# come every 2.16 um, so no pin reaches far along its thin M4 to a via.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Write the bumps as supply sources
# A bump stands for the M9 straps under its 16 um pad, so each gets five
# points along every strap of its rail whose centre lies under the pad.
set source_file $build_dir/power_sources.toml
set stream [open $source_file w]
puts $stream "\[power\]"
foreach net {VDD VSS} first {0 1} shift {0.0 2.5} {
  set points {}
  for {set column $first} {$column <= $bump_steps(x)} {incr column 2} {
    for {set row $first} {$row <= $bump_steps(y)} {incr row 2} {
      set x [expr {$bump_start(x) + $column * $bump_pitch / 2}]
      set y [expr {$bump_start(y) + $row * $bump_pitch / 2}]
      set strap [expr {$core_x + $m9_offset + $shift + $top_pitch * ceil(($x - 8.0 - $core_x - $m9_offset - $shift) / $top_pitch)}]
      for {} {$strap <= $x + 8.0} {set strap [expr {$strap + $top_pitch}]} {
        foreach step {-6 -3 0 3 6} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
        }
      }
    }
  }
  puts $stream "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "pdn: [llength $points] source points for $net"
}
close $stream
puts "pdn: bumps written to $source_file"
