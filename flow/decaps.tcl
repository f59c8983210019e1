# Decoupling capacitors

# Read the decap cells' capacitance and typical leakage
# The table has one layout, the one that scripts/decap_cells.py writes. Any
# other key, nesting or value stops the stage, because a renamed unit or a
# quoted number would otherwise be read as something else.
proc read_decap_cells {path} {
  return [exec python3 -c {
import json, math, sys

path = sys.argv[1]
TOP = {"generated_by", "about", "method", "corners", "cells"}
CELL = {"width_um", "height_um", "area_um2", "transistors", "fins", "layout_parasitics", "capacitance_fF",
        "capacitance_transient_fF", "capacitance_by_frequency_fF", "capacitance_fF_per_um2", "leakage_nW"}

def refuse(message):
    sys.exit(f"decaps: {path}: {message}")

def unique(pairs):
    keys = [key for key, _ in pairs]
    repeated = sorted({key for key in keys if keys.count(key) > 1})
    if repeated:
        refuse(f"key {repeated[0]} appears twice in one object")
    return dict(pairs)

def not_a_number(word):
    refuse(f"{word} is not a number")

def keys(where, value, expected):
    if not isinstance(value, dict):
        refuse(f"{where} is not an object")
    if expected - value.keys():
        refuse(f"{where} lacks {', '.join(sorted(expected - value.keys()))}")
    if value.keys() - expected:
        refuse(f"{where} has the unknown keys {', '.join(sorted(value.keys() - expected))}")

def positive(where, value):
    if type(value) not in (int, float) or not math.isfinite(value) or value <= 0:
        refuse(f"{where} is {json.dumps(value)}, not a positive number")
    return float(value)

try:
    with open(path) as stream:
        table = json.load(stream, object_pairs_hook=unique, parse_constant=not_a_number)
except (OSError, ValueError) as error:
    refuse(error)
keys("the table", table, TOP)
if not isinstance(table["corners"], dict) or "tt" not in table["corners"]:
    refuse("corners has no tt corner")
if not isinstance(table["cells"], dict) or not table["cells"]:
    refuse("cells holds no cell")
lines = []
for name, entry in table["cells"].items():
    keys(f"cell {name}", entry, CELL)
    capacitance = positive(f"capacitance_fF of {name}", entry["capacitance_fF"])
    keys(f"leakage_nW of {name}", entry["leakage_nW"], set(table["corners"]))
    leakage = positive(f"tt leakage_nW of {name}", entry["leakage_nW"]["tt"])
    lines.append(f"{name} {capacitance} {leakage}")
print("\n".join(lines))
} $path]
}

# Grow a box by a margin in dbu
proc grow_box {box margin} {
  lassign $box x_low y_low x_high y_high
  return [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
    [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
}
proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find a region's boxes by query
# A region is a dict with kind, margin_um and, by kind, unit or master and
# index. The result is a list of boxes in dbu.
proc region_boxes {block region} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round([dict get $region margin_um] * $dbu)}]
  set name [dict get $region name]
  switch [dict get $region kind] {
    clock_root {
      set net [$block findNet clk_core]
      if {$net eq "NULL"} {
        error "no net clk_core for region $name"
      }
      set cells {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match u_core_clock_mux.* [[$iterm getInst] getName]]} {
          lappend cells [$iterm getInst]
        }
      }
      if {[llength $cells] != 1} {
        error "found [llength $cells] root multiplexers driving clk_core for region $name, not 1"
      }
      set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *_root_gate.u_gate]
      if {[llength $gates] != 4} {
        error "found [llength $gates] unit gates for region $name, not 4"
      }
      foreach gate $gates {
        lappend cells [$block findInst $gate]
      }
      lassign [inst_box [lindex $cells 0]] x_low y_low x_high y_high
      foreach inst $cells {
        lassign [inst_box $inst] left bottom right top
        set x_low [expr {min($x_low, $left)}]
        set y_low [expr {min($y_low, $bottom)}]
        set x_high [expr {max($x_high, $right)}]
        set y_high [expr {max($y_high, $top)}]
      }
      return [list [grow_box [list $x_low $y_low $x_high $y_high] $margin]]
    }
    clock_trunk {
      set boxes {}
      foreach inst [$block getInsts] {
        if {[string match clock_trunk_[dict get $region unit]* [$inst getName]]} {
          lappend boxes [grow_box [inst_box $inst] $margin]
        }
      }
      if {$boxes eq ""} {
        error "no trunk cells clock_trunk_[dict get $region unit]* for region $name"
      }
      return $boxes
    }
    macro_channel {
      set macros {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [dict get $region master]} {
          lappend macros [inst_box $inst]
        }
      }
      set channels {}
      set macros [lsort -integer -index 0 $macros]
      foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
        set gap [expr {[lindex $east 0] - [lindex $west 2]}]
        set bottom [expr {max([lindex $west 1], [lindex $east 1])}]
        set top [expr {min([lindex $west 3], [lindex $east 3])}]
        if {$gap >= $dbu && $gap <= 30 * $dbu && $top > $bottom} {
          lappend channels [list [lindex $west 2] $bottom [lindex $east 0] $top]
        }
      }
      set index [dict get $region index]
      if {$index >= [llength $channels]} {
        error "found [llength $channels] channels between [dict get $region master] macros, no channel $index for region $name"
      }
      return [list [lindex $channels $index]]
    }
    default {
      error "unknown kind [dict get $region kind] of region $name"
    }
  }
}

# Find the boxes of the spare groups
proc spare_boxes {block clearance_um} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      continue
    }
    lassign [inst_box $inst] left bottom right top
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x_low y_low x_high y_high
      set left [expr {min($left, $x_low)}]
      set bottom [expr {min($bottom, $y_low)}]
      set right [expr {max($right, $x_high)}]
      set top [expr {max($top, $y_high)}]
    }
    dict set groups $group [list $left $bottom $right $top]
  }
  set margin [expr {round($clearance_um * [$block getDbUnitsPerMicron])}]
  return [lmap box [dict values $groups] {grow_box $box $margin}]
}

# Collect the taken x ranges of every row line
# Every placed cell but fill and decaps takes its sites, and so do
# blockages, macro halos and the given boxes. The result is keyed by the
# row's bottom edge.
proc row_obstacles {block boxes} {
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [inst_box $inst]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set box [list [expr {[lindex $box 0] - [$halo xMin]}] [expr {[lindex $box 1] - [$halo yMin]}] \
        [expr {[lindex $box 2] + [$halo xMax]}] [expr {[lindex $box 3] + [$halo yMax]}]]
    }
    lappend boxes $box
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [inst_box $blockage]
  }
  set bottoms {}
  foreach row [$block getRows] {
    dict set bottoms [[$row getBBox] yMin] {}
  }
  set taken [dict create]
  foreach box $boxes {
    lassign $box left bottom right top
    set first [expr {$bottom - ($bottom % $height)}]
    for {set y $first} {$y < $top} {incr y $height} {
      if {[dict exists $bottoms $y] && $y + $height > $bottom} {
        dict lappend taken $y [list $left $right]
      }
    }
  }
  return $taken
}

# Find the free pieces of a region's rows
# A row counts where it lies wholly inside one of the region's boxes. Each
# piece is {row left right} in dbu, on the row's site grid, followed by
# the ends of the free range that holds it.
proc region_pieces {block boxes taken} {
  set pieces {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set ranges {}
    foreach box $boxes {
      lassign $box left bottom right top
      if {[$row_box yMin] < $bottom || [$row_box yMax] > $top} {
        continue
      }
      set low [expr {max($origin, $left)}]
      set high [expr {min([$row_box xMax], $right)}]
      set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + (($high - $origin) / $site) * $site}]
      if {$high > $low} {
        lappend ranges [list $low $high]
      }
    }
    if {$ranges eq ""} {
      continue
    }
    set merged {}
    foreach range [lsort -integer -index 0 $ranges] {
      if {$merged ne "" && [lindex $range 0] <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $range 1])}]
      } else {
        lappend merged $range
      }
    }
    set free [list [list $origin [$row_box xMax]]]
    if {[dict exists $taken [$row_box yMin]]} {
      foreach obstacle [dict get $taken [$row_box yMin]] {
        lassign $obstacle left right
        set cut {}
        foreach range $free {
          lassign $range low high
          if {$right <= $low || $left >= $high} {
            lappend cut $range
            continue
          }
          if {$left > $low} {
            lappend cut [list $low [expr {$origin + (($left - $origin) / $site) * $site}]]
          }
          if {$right < $high} {
            lappend cut [list [expr {$origin + (($right - $origin + $site - 1) / $site) * $site}] $high]
          }
        }
        set free $cut
      }
    }

    # Clip the free ranges to the region
    foreach range $free {
      lassign $range free_low free_high
      foreach part $merged {
        set low [expr {max($free_low, [lindex $part 0])}]
        set high [expr {min($free_high, [lindex $part 1])}]
        if {$high > $low} {
          lappend pieces [list $row $low $high $free_low $free_high]
        }
      }
    }
  }
  return $pieces
}

# Sum the area of pieces in um2
proc pieces_area {block pieces} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach piece $pieces {
    lassign $piece row low high
    set area [expr {$area + ($high - $low) * double([[$row getSite] getHeight]) / $dbu / $dbu}]
  }
  return $area
}

# Stop here for the budget script, which shares the queries above
if {[info exists ::decap_queries_only]} {
  return
}

set previous_stage 5_groute
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the plan and the cells
set plan [exec python3 -c {
import json, sys
plan = json.load(open(sys.argv[1]))
print(" ".join(f"{key} {{{plan[key]}}}" for key in ("prefix", "max_free_share", "spare_clearance_um")),
      "cells {" + " ".join(plan["cells"]) + "}")
print("regions {")
for region in plan["regions"]:
    keys = [key for key in ("name", "kind", "unit", "master", "index", "margin_um", "capacitance_fF") if key in region]
    print("  {" + " ".join(f"{key} {{{region[key]}}}" for key in keys) + "}")
print("}")
} $::env(DECAP_PLAN)]
set prefix [dict get $plan prefix]
set share [dict get $plan max_free_share]
set capacitance [dict create]
foreach {name value leakage} [read_decap_cells flow/decap_cells.json] {
  dict set capacitance $name $value
}
set masters {}
foreach name [dict get $plan cells] {
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![dict exists $capacitance $name]} {
    error "decaps: no master or no capacitance for $name"
  }
  lappend masters $master
}
set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
set largest [lindex $masters 0]
set density [expr {[dict get $capacitance [$largest getName]] * $dbu * $dbu /
  double([$largest getWidth] * [$largest getHeight])}]
puts [format "decaps: %s gives %.2f fF/um2" [$largest getName] $density]

# Find the regions and the sites that are taken
set spares [spare_boxes $block [dict get $plan spare_clearance_um]]
puts "decaps: [llength $spares] spare groups kept clear"
set taken [row_obstacles $block $spares]

# Place one cell into a piece
proc place_decap {master row x name} {
  global block taken
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus LOCKED
  dict lappend taken [[$row getBBox] yMin] [list $x [expr {$x + [$master getWidth]}]]
  return $inst
}

# Index the core rows by their bottom edge
set core [$block getCoreArea]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}

# Fill each region, largest cells first
# Each pass spreads one size over the region's rows by carrying a share of
# every piece forward, so that repair and legalization after the tree
# still find room next to every cell. The smaller sizes then take what the
# larger ones left. The first round aims at the area that the largest cell
# alone would need and the second takes the region up to the free-area
# limit. A piece never ends in a gap of one site, which no cell fits.
set totals [dict create count 0 capacitance 0.0 planned 0.0 area 0.0]
set short {}
foreach region [dict get $plan regions] {
  set name [dict get $region name]
  set planned [dict get $region capacitance_fF]
  if {[catch {region_boxes $block $region} boxes]} {
    error "decaps: $boxes"
  }

  # Clip the boxes to the core rows
  # A margin can take a box past the core edge, as at the steering unit's
  # far tap on the south edge. Only the part over the rows is filled, and a
  # region with no part left there stops the stage.
  set inside {}
  foreach box $boxes {
    lassign $box left bottom right top
    set left [expr {max($left, [$core xMin])}]
    set bottom [expr {max($bottom, [$core yMin])}]
    set right [expr {min($right, [$core xMax])}]
    set top [expr {min($top, [$core yMax])}]
    if {$left < $right && $bottom < $top} {
      lappend inside [list $left $bottom $right $top]
    }
  }
  if {$inside eq ""} {
    error "decaps: region $name lies outside the core rows"
  }
  if {$inside ne $boxes} {
    puts "decaps: $name clipped to the core rows"
  }
  set boxes $inside
  set pieces [region_pieces $block $boxes $taken]
  set free [pieces_area $block $pieces]
  set limit [expr {$share * $free}]

  # Start a piece one site further where the region's edge would leave a
  # gap of one site behind a cell, because no cell fits such a gap.
  set cursors [lmap piece $pieces {
    lassign $piece row low high free_low
    expr {$low - $free_low == [[$row getSite] getWidth] ? $low + [[$row getSite] getWidth] : $low}
  }]
  set placed 0.0
  set area 0.0
  set kinds [dict create]
  set number 0
  set region_cells {}
  set aim [expr {min($share, $planned / $density / max($free, 1e-9))}]
  foreach fraction [list $aim $share] {
    foreach master $masters {
      set width [$master getWidth]
      set cell_area [expr {$width * double([$master getHeight]) / $dbu / $dbu}]
      set cell_capacitance [dict get $capacitance [$master getName]]
      set credit 0.0
      set index 0
      foreach piece $pieces {
        lassign $piece row low high free_low free_high
        set site [[$row getSite] getWidth]
        set start [lindex $cursors $index]
        set credit [expr {$credit + $fraction * ($high - $low) - ($start - $low)}]
        set stop [expr {min($high, $start + max(0, int($credit / $site)) * $site)}]
        set x $start
        while {$placed < $planned && $x + $width <= $stop && $area + $cell_area <= $limit} {
          incr x $width
          set placed [expr {$placed + $cell_capacitance}]
          set area [expr {$area + $cell_area}]
        }
        if {$free_high - $x == $site && $x > $start} {
          incr x -$width
          set placed [expr {$placed - $cell_capacitance}]
          set area [expr {$area - $cell_area}]
        }
        for {set left $start} {$left < $x} {incr left $width} {
          lappend region_cells [place_decap $master $row $left $prefix${name}_$number]
          dict incr kinds [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
          incr number
        }
        set credit [expr {$credit - ($x - $start)}]
        lset cursors $index $x
        incr index
      }
    }
  }

  # Stop on a decap that is not wholly on one row
  foreach inst $region_cells {
    lassign [inst_box $inst] left bottom right top
    set on_row 0
    if {[dict exists $row_spans $bottom]} {
      foreach span [dict get $row_spans $bottom] {
        lassign $span row_left row_right row_top
        if {$left >= $row_left && $right <= $row_right && $top <= $row_top} {
          set on_row 1
        }
      }
    }
    if {!$on_row} {
      error "decaps: region $name put [$inst getName] at ($left, $bottom) off the core rows"
    }
  }

  puts [format "decaps: %-18s %d boxes, %4d cells (%s), %7.1f of %7.1f fF, %6.2f um2 of %7.2f um2 free (%.0f%%)" \
    $name [llength $boxes] $number [join [lmap {kind count} $kinds {string cat "$count $kind"}] ", "] \
    $placed $planned $area $free [expr {100.0 * $area / max($free, 1e-9)}]]
  if {$placed < $planned} {
    lappend short $name
  }
  dict incr totals count $number
  dict set totals capacitance [expr {[dict get $totals capacitance] + $placed}]
  dict set totals planned [expr {[dict get $totals planned] + $planned}]
  dict set totals area [expr {[dict get $totals area] + $area}]
}
puts [format "decaps: block %d cells, %.1f of %.1f fF planned, %.2f um2" \
  [dict get $totals count] [dict get $totals capacitance] [dict get $totals planned] [dict get $totals area]]
if {$short ne ""} {
  error "decaps: [join $short {, }] cannot reach the planned capacitance"
}

# Connect the supplies
global_connect
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      error "decaps: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_placement -verbose

# Save the decaps
write_db $build_dir/5_decaps.odb
write_def $build_dir/5_decaps.def
puts "decaps: saved $build_dir/5_decaps.odb"
