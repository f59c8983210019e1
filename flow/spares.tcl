# Spare cells

set previous_stage 3_scan
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the spare plan
# The plan is JSON, because the floorplan check reads it too.
set plan [exec python3 -c {
import json, sys
plan = json.load(open(sys.argv[1]))
group = " ".join(f"{{{master} {count}}}" for master, count in plan["group"])
keys = ("prefix", "max_distance_um", "tie_high", "tie_low", "tied_high")
print(" ".join(f"{key} {{{plan[key]}}}" for key in keys), f"group {{{group}}}")
} flow/spare_plan.json]
set prefix [dict get $plan prefix]
set reach [expr {round([dict get $plan max_distance_um] * $dbu)}]

# List the cells of one group
set group_cells {}
foreach entry [dict get $plan group] {
  lassign $entry master_name count
  for {set i 0} {$i < $count} {incr i} {
    lappend group_cells [list $master_name $i]
  }
}
lappend group_cells [list [dict get $plan tie_high] 0] [list [dict get $plan tie_low] 0]
set masters {}
set group_width 0
foreach entry $group_cells {
  set master [$db findMaster [lindex $entry 0]]
  if {$master eq "NULL"} {
    error "spares: no master [lindex $entry 0]"
  }
  dict set masters [lindex $entry 0] $master
  incr group_width [$master getWidth]
}

# Split the group into two runs
# Each run goes into one of two neighbouring rows, so that a group is about
# 5 um wide.
set runs {{} {}}
set width_so_far 0
foreach entry $group_cells {
  set width [[dict get $masters [lindex $entry 0]] getWidth]
  set run [expr {2 * $width_so_far + $width <= $group_width ? 0 : 1}]
  lset runs $run [concat [lindex $runs $run] [list $entry]]
  incr width_so_far $width
}

# Find the free intervals of every row
# Taps and blockages are taken out. The rows are already cut around the
# macros and their halos. Cells that scan insertion placed are not yet
# legal and are left out.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM} || [[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    if {[$obstacle yMax] <= [$box yMin] || [$obstacle yMin] >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach interval $free {
      lassign $interval low high
      if {[$obstacle xMax] <= $low || [$obstacle xMin] >= $high} {
        lappend cut $interval
        continue
      }
      if {[$obstacle xMin] > $low} {
        lappend cut [list $low [$obstacle xMin]]
      }
      if {[$obstacle xMax] < $high} {
        lappend cut [list [$obstacle xMax] $high]
      }
    }
    set free $cut
  }
  lappend rows [list $row [$box xMin] [$box yMin] [$box yMax] [$row getSpacing] $free]
}

# Find the nearest free run to a point
# The result is the row's index, the run's left edge on the site grid and
# the Manhattan distance from the run's middle to the point.
proc nearest_run {width x y} {
  global rows
  set best {}
  set index 0
  foreach entry $rows {
    lassign $entry row origin bottom top site free
    set dy [expr {abs(($bottom + $top) / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 2]} {
      incr index
      continue
    }
    foreach interval $free {
      lassign $interval low high
      if {$high - $low < $width} {
        continue
      }
      set left [expr {max($low, min($high - $width, $x - $width / 2))}]
      set left [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
      if {$left + $width > $high} {
        set left [expr {$left - $site}]
      }
      if {$left < $low} {
        continue
      }
      set distance [expr {$dy + abs($left + $width / 2 - $x)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $index $left $distance]
      }
    }
    incr index
  }
  return $best
}

# Take a run out of its row
proc take_run {index left width} {
  global rows
  set entry [lindex $rows $index]
  set free {}
  foreach interval [lindex $entry 5] {
    lassign $interval low high
    if {$left >= $high || $left + $width <= $low} {
      lappend free $interval
      continue
    }
    if {$left > $low} {
      lappend free [list $low $left]
    }
    if {$left + $width < $high} {
      lappend free [list [expr {$left + $width}] $high]
    }
  }
  lset rows $index 5 $free
}

# Lay a grid over the core
# Its cells are at most the plan's distance on a side, so every point of a
# cell lies within that distance of its middle.
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $reach))}]
set lines [expr {int(ceil(double([$core dy]) / $reach))}]
set points {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend points [list \
      [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $columns)}] \
      [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $lines)}]]
  }
}

# Place a group at the middle of each grid cell
# A middle over a macro takes the nearest free rows, at the macro's edge. A
# group that would then stand within half the distance of a placed one is
# left out, because that one serves its area. Every spare cell and tie net
# is don't-touch, so that repair never sizes, buffers or removes it, and
# fixed (LOCKED, FIXED in the DEF). Outputs stay open.
set placed {}
set group 0
set cells 0
set area 0
set tie_high_name [dict get $plan tie_high]
set tie_low_name [dict get $plan tie_low]
set tied_high [dict get $plan tied_high]
foreach point $points {
  lassign $point x y
  set run_width [lmap run $runs {
    set width 0
    foreach entry $run {
      incr width [[dict get $masters [lindex $entry 0]] getWidth]
    }
    set width
  }]
  set first [nearest_run [lindex $run_width 0] $x $y]
  if {$first eq ""} {
    error "spares: no free run of [lindex $run_width 0] dbu near ($x, $y)"
  }
  lassign $first first_row first_left
  set first_y [lindex [lindex $rows $first_row] 2]
  set middle_x [expr {$first_left + [lindex $run_width 0] / 2}]
  set near 0
  foreach other $placed {
    lassign $other other_x other_y
    if {abs($other_x - $middle_x) + abs($other_y - $first_y) < $reach / 2} {
      set near 1
    }
  }
  if {$near} {
    puts "spares: point ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is served by a group nearby"
    continue
  }
  take_run $first_row $first_left [lindex $run_width 0]
  set second [nearest_run [lindex $run_width 1] $middle_x $first_y]
  if {$second eq ""} {
    error "spares: no free run of [lindex $run_width 1] dbu near ($middle_x, $first_y)"
  }
  lassign $second second_row second_left
  take_run $second_row $second_left [lindex $run_width 1]

  # Place the cells side by side and tie their inputs
  set tag [format "%s%02d" $prefix $group]
  set high [odb::dbNet_create $block ${tag}_tie_high]
  set low [odb::dbNet_create $block ${tag}_tie_low]
  foreach run $runs where [list [list $first_row $first_left] [list $second_row $second_left]] {
    lassign $where row_index left
    set row [lindex [lindex $rows $row_index] 0]
    set bottom [lindex [lindex $rows $row_index] 2]
    foreach entry $run {
      lassign $entry master_name i
      set master [dict get $masters $master_name]
      regsub {_ASAP7_75t_[A-Z]+$} $master_name {} kind
      set inst [odb::dbInst_create $block $master ${tag}_${kind}_$i]
      $inst setOrient [$row getOrient]
      $inst setLocation $left $bottom
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[regexp $tied_high $kind]} {
            $iterm connect $high
          } else {
            $iterm connect $low
          }
        } elseif {[$iterm isOutputSignal] && $master_name eq $tie_high_name} {
          $iterm connect $high
        } elseif {[$iterm isOutputSignal] && $master_name eq $tie_low_name} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
      incr left [$master getWidth]
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  lappend placed [list $middle_x $first_y]
  incr group
}
global_connect

# Report the groups
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && ![string match $prefix* [$inst getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "spares: %d groups of %d cells, %d cells, %.1f um2, %.2f%% of the other standard cells (%.1f um2)" \
  $group [llength $group_cells] $cells $area [expr {100.0 * $area / $cell_area}] $cell_area]
set worst 0
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach other $placed {
    set distance [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
}
puts [format "spares: farthest register from its nearest group %.1f um at scan placement (plan: %.1f um)" \
  [expr {$worst / double($dbu)}] [expr {$reach / double($dbu)}]]

# Save the spares
write_db $build_dir/3_spares.odb
write_def $build_dir/3_spares.def
puts "spares: saved $build_dir/3_spares.odb"
