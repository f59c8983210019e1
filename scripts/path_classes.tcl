# Worst setup path of each path class

# Classes may share ends (the grant queues and the input ports), and the
# last class counts every end once.

source [file join [file dirname [info script]] load_layout.tcl]
set corners [load_layout path_classes]
set ::clock_tree_built 1
set mode $::env(PATH_MODE)
read_sdc constraints/$mode.sdc

# Collect register data pins by instance name
proc data_pins {pattern {filter {}}} {
  set pins {}
  foreach pin [get_pins -quiet -hierarchical $pattern/D] {
    set name [get_full_name $pin]
    if {$filter eq {} || [{*}$filter $name]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Pick the allowance bits of the charge register
# The allowance is bits 91 to 122 of the credit engine's register vector,
# as its two-process record packs the fields.
proc allowance_bit {name} {
  return [expr {[regexp {^u_credit_engine\.r\[(\d+)\]} $name -> bit] && $bit >= 91 && $bit <= 122}]
}
proc other_credit_bit {name} {
  return [expr {[regexp {^u_credit_engine\.r\[(\d+)\]} $name -> bit] && !($bit >= 91 && $bit <= 122)}]
}

# Pick the capacity bits, the low end of the capacity engine's vector
# Four profiles of three channels at 16 bits fill bits 0 to 191.
proc capacity_bit {name} {
  return [expr {[regexp {^u_capacity_engine\.r\[(\d+)\]} $name -> bit] && $bit < 192}]
}

set bitload_macros [get_cells -hierarchical u_capacity_engine.g_lane*.u_lane.u_macro.u_macro]
set other_macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set lane_registers [data_pins u_capacity_engine.g_lane*]
set queue_state [get_cells {u_credit_engine.u_allowance.u_macro u_credit_engine.u_granted.u_macro}]
set queue_state_inputs [get_pins -of_objects $queue_state -filter "direction == input"]
set classes [list \
  "credit loop" $queue_state [concat $queue_state_inputs [data_pins u_credit_engine.r* allowance_bit]] \
  "descriptor pipeline, credit engine" {} [data_pins u_credit_engine.r* other_credit_bit] \
  "grant queues" {} [data_pins u_credit_engine.g_channel*] \
  "sweep" {} [data_pins u_credit_engine.u_sweep.*] \
  "queue configuration" {} [data_pins u_credit_engine.u_queue_config.*] \
  "bit-loading macros to adder trees" $bitload_macros $lane_registers \
  "lane sums" {} $lane_registers \
  "capacity formation" {} [data_pins u_capacity_engine.r* capacity_bit] \
  "capacity store" {} [data_pins u_capacity_engine.u_store.*] \
  "steering lookup" {} [data_pins u_steering.*] \
  "descriptor pipeline, ingress" {} [data_pins u_ingress.*] \
  "update decoder" {} [data_pins u_update_decoder.*] \
  "configuration registers" {} [data_pins u_config_regs.*] \
  "input ports" [all_inputs] {} \
  "output ports" {} [all_outputs] \
  "into other macros" {} [get_pins -of_objects $other_macros -filter "direction == input"] \
  "clock gate enables" {} [get_pins -hierarchical */ENA] \
  "every end" {} [concat [get_pins -hierarchical */D] [get_pins -hierarchical */ENA] \
    [get_pins -of_objects [concat $queue_state $other_macros] -filter "direction == input"] [all_outputs]] \
]

puts [format "path_classes: %-36s %9s %6s  %s" class "slack ps" ends "worst path"]
set failures 0
foreach {class from to} $classes {
  set ends {}
  if {[llength $from] > 0} {
    lappend ends -from $from
  }
  if {[llength $to] > 0} {
    lappend ends -to $to
  }
  if {[llength $ends] == 0} {
    puts "path_classes: $class: FAIL no pins found"
    incr failures
    continue
  }
  set paths [find_timing_paths -path_delay max {*}$ends -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "path_classes: $class: FAIL no timed path"
    incr failures
    continue
  }
  set worst [lindex $paths 0]
  set missed 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < [get_property $worst slack]} {
      set worst $path
    }
    if {$slack < 0} {
      incr missed
    }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts [format "path_classes: %-36s %9.1f %6d  %s -> %s" $class [get_property $worst slack] $missed $start $end]
}
report_wns
report_tns
if {$failures > 0} {
  exit 1
}
