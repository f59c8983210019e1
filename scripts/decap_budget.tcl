# Decap budget of the finished block

source [file join [file dirname [info script]] load_layout.tcl]
set ::decap_queries_only 1
source flow/decaps.tcl

set check decap_budget

# Set the budget's rules
set supply 0.7
set frequency_mhz [expr {1.0e6 / $::env(CORE_PERIOD_PS)}]

# Leave the static drop its limit on both rails
# The droop across a cell is the sum of both rails' drops, so the 10%
# budget loses twice the 3% static limit.
set droop_budget_pct 10.0
set static_limit_pct 3.0
set droop_pct [expr {$droop_budget_pct - 2 * $static_limit_pct}]

# Give decaps three quarters of a region's free sites
# Repair has ended before they are placed, so the rest stays for fill and
# later engineering changes.
set share 0.75

# Plan for nine tenths of what the share could hold, because the gaps
# between placed cells are seldom whole multiples of the largest decap.
set packing 0.9
set clearance 0.5
set prefix decap_
set cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set min_activity_share 0.8
set regions {
  {name clock_root kind clock_root margin_um 10.0}
  {name trunk_steer kind clock_trunk unit steer margin_um 10.0}
  {name trunk_capacity kind clock_trunk unit capacity margin_um 10.0}
  {name trunk_credit kind clock_trunk unit credit margin_um 10.0}
  {name trunk_config kind clock_trunk unit config margin_um 10.0}
  {name bitload_channel_0 kind macro_channel master fakeram_256x128 index 0 margin_um 0.0}
  {name bitload_channel_1 kind macro_channel master fakeram_256x128 index 1 margin_um 0.0}
  {name bitload_channel_2 kind macro_channel master fakeram_256x128 index 2 margin_um 0.0}
  {name credit_loop kind macro_channel master fakeregfile_128x64 index 0 margin_um 0.0}
}

# Check that a figure is a finite number
proc figure {name value} {
  if {![string is double -strict $value] || [catch {expr {abs($value) < 1e300}} finite] || !$finite} {
    error "$name is not a number ($value)"
  }
  return $value
}

if {[catch {
  load_layout $check
  load_mode $check $::env(CHECK_SDC)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::cmd_scene]

  # Apply the full-load activity
  # Pins that the layout no longer has (cells renamed or removed by a later
  # repair) are counted and skipped, and the timer propagates activity to
  # every pin without one.
  set activity_file $::env(DECAP_ACTIVITY)
  if {![file exists $activity_file]} {
    error "missing activity $activity_file"
  }
  puts "$check: reading $activity_file"
  set time_unit [sta::time_ui_sta 1.0]
  set active [dict create]
  set skipped 0
  set stream [open $activity_file]
  while {[gets $stream line] >= 0} {
    if {![regexp {get_pins \{(.*)\}\] (\S+) (\S+)$} $line -> name density duty]} {
      continue
    }
    regsub -all {\\(.)} $name {\1} name
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      incr skipped
      continue
    }
    set_power_activity -pins $pin -density [expr {$density * $time_unit}] -duty $duty
    dict set active [string range $name 0 [expr {[string last / $name] - 1}]] 1
  }
  close $stream
  if {[dict size $active] == 0} {
    error "$activity_file sets the activity of no pin of the layout"
  }
  puts "$check: activity on [dict size $active] cells, $skipped pins not in the layout"

  # Read the largest cell's capacitance
  set capacitance [dict create]
  foreach {name value leakage} [read_decap_cells $::env(DECAP_CELLS)] {
    dict set capacitance $name $value
  }
  set largest [[ord::get_db] findMaster [lindex $cells 0]]
  if {![dict exists $capacitance [lindex $cells 0]] || $largest eq "NULL"} {
    error "no capacitance for [lindex $cells 0] in $::env(DECAP_CELLS)"
  }
  set density [figure "capacitance of [lindex $cells 0]" [expr {[dict get $capacitance [lindex $cells 0]] *
    $dbu * $dbu / double([$largest getWidth] * [$largest getHeight])}]]
  puts [format "%s: %s gives %.2f fF/um2" $check [lindex $cells 0] $density]

  # Find the centre of every logic cell
  set centres {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set box [$inst getBBox]
    lappend centres [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set spares [spare_boxes $block $clearance]
  set claimed [dict create]
  set earlier {}

  # Measure each region
  set results {}
  set keys {cells power_uW charge_fC switched_fF net_capacitance_fF intrinsic_fF required_fF
    free_area_um2 limit_fF capacitance_fF droop_without_pct droop_with_pct}
  set sums [dict create]
  foreach key $keys {
    dict set sums $key 0.0
  }
  foreach region $regions {
    set name [dict get $region name]
    set boxes [region_boxes $block $region]
    set power 0.0
    set count 0
    set covered 0
    set nets [dict create]
    foreach entry $centres {
      lassign $entry inst x y
      set inside 0
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set inside 1
          break
        }
      }
      if {!$inside || [dict exists $claimed $inst]} {
        continue
      }
      dict set claimed $inst 1
      set sta_inst [sta::find_instance [$inst getName]]
      if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
        error "no timing view of [$inst getName] ([[$inst getMaster] getName]) in region $name"
      }
      lassign [sta::instance_power $sta_inst $scene] internal switching
      set power [expr {$power + $internal + $switching}]
      incr count
      if {[dict exists $active [regsub -all {\\(.)} [$inst getName] {\1}]]} {
        incr covered
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] 1
        }
      }
    }
    if {$count == 0} {
      error "region $name holds no cells"
    }
    if {$covered < $min_activity_share * $count} {
      error "region $name: activity on $covered of its $count cells only"
    }
    set net_capacitance 0.0
    foreach net_name [dict keys $nets] {
      set net [sta::find_net $net_name]
      if {$net eq "NULL"} {
        error "no net $net_name in the timer, region $name"
      }
      set net_capacitance [expr {$net_capacitance + [$net capacitance $scene max]}]
    }

    # Derive the charge and the capacitance that holds the droop
    # A quiet net holds one rail through its driver, and about half of its
    # capacitance lies towards the other rail, so half of the quiet
    # capacitance counts as the region's own.
    set power_uw [expr {$power * 1e6}]
    set charge [expr {1000.0 * $power_uw / ($frequency_mhz * $supply)}]
    set switched [expr {$charge / $supply}]
    set total [expr {$net_capacitance * 1e15}]
    set intrinsic [expr {max(0.0, 0.5 * ($total - $switched))}]
    set required [expr {max(0.0, $charge / ($droop_pct / 100.0 * $supply) - $intrinsic)}]
    set free [pieces_area $block [region_pieces $block $boxes [row_obstacles $block [concat $spares $earlier]]]]
    lappend earlier {*}$boxes
    set limit [expr {$share * $packing * $free * $density}]
    set planned [expr {min($required, $limit)}]
    set figures [dict create cells $count power_uW $power_uw charge_fC $charge switched_fF $switched \
      net_capacitance_fF $total intrinsic_fF $intrinsic required_fF $required free_area_um2 $free \
      limit_fF $limit capacitance_fF $planned \
      droop_without_pct [expr {100.0 * $charge / ($intrinsic * $supply)}] \
      droop_with_pct [expr {100.0 * $charge / (($intrinsic + $planned) * $supply)}]]
    dict for {key value} $figures {
      figure "$key of region $name" $value
    }
    puts [format "%s: %-18s %5d cells (%d with activity), %4d nets, %8.2f uW, %7.2f fC, switched %7.1f fF, nets %7.1f fF, intrinsic %7.1f fF" \
      $check $name $count $covered [dict size $nets] $power_uw $charge $switched $total $intrinsic]
    puts [format "%s: %-18s required %7.1f fF, free %7.2f um2, limit %7.1f fF, planned %7.1f fF, droop %5.2f%% without, %5.2f%% with" \
      $check $name $required $free $limit $planned [dict get $figures droop_without_pct] [dict get $figures droop_with_pct]]
    foreach key $keys {
      dict set sums $key [expr {[dict get $sums $key] + [dict get $figures $key]}]
    }
    lappend results [list $region $figures]
  }

  # Total the block
  set charge [dict get $sums charge_fC]
  dict set sums droop_without_pct [figure "block droop" [expr {100.0 * $charge / ([dict get $sums intrinsic_fF] * $supply)}]]
  dict set sums droop_with_pct [expr {100.0 * $charge /
    (([dict get $sums intrinsic_fF] + [dict get $sums capacitance_fF]) * $supply)}]
  puts [format "%s: block %d cells, %.2f uW, %.1f fF required, %.1f fF planned, droop %.2f%% without, %.2f%% with" \
    $check [expr {int([dict get $sums cells])}] [dict get $sums power_uW] [dict get $sums required_fF] \
    [dict get $sums capacitance_fF] [dict get $sums droop_without_pct] [dict get $sums droop_with_pct]]

  # Write the plan
  proc json_value {value} {
    if {[string is double -strict $value]} {
      return [expr {[string is integer -strict $value] ? $value : [format %.4f $value]}]
    }
    return "\"$value\""
  }
  set lines {}
  foreach entry $results {
    lassign $entry region figures
    set fields {}
    dict for {key value} [dict merge $region $figures] {
      lappend fields "\"$key\": [json_value $value]"
    }
    lappend lines "    {[join $fields {, }]}"
  }
  set total_fields {}
  dict for {key value} $sums {
    lappend total_fields "\"$key\": [json_value $value]"
  }
  set plan_file $::env(DECAP_PLAN)
  set stream [open $plan_file w]
  puts $stream "{"
  set source [expr {[info exists ::env(DECAP_SOURCE)] ? $::env(DECAP_SOURCE) : "[file tail $::env(CHECK_DEF)] and [file tail $activity_file]"}]
  puts $stream "  \"generated_by\": \"make decap-budget (scripts/decap_budget.tcl) on $source; do not edit\","
  puts $stream "  \"prefix\": \"$prefix\","
  puts $stream "  \"cells\": \[[join [lmap cell $cells {string cat \"$cell\"}] {, }]\],"
  puts $stream "  \"supply_V\": $supply, \"frequency_MHz\": [expr {int($frequency_mhz)}], \"droop_pct\": $droop_pct,"
  puts $stream "  \"max_free_share\": $share, \"packing\": $packing, \"spare_clearance_um\": $clearance,"
  puts $stream "  \"regions\": \["
  puts $stream [join $lines ",\n"]
  puts $stream "  \],"
  puts $stream "  \"totals\": {[join $total_fields {, }]}"
  puts $stream "}"
  close $stream
  exec python3 -c {import json, sys; json.load(open(sys.argv[1]))} $plan_file
  puts "$check: wrote $plan_file"
} message]} {
  puts "$check: $message"
  puts "$check: FAIL"
  exit 2
}
