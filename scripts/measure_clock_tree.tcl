# Clock tree slews and arrivals of one mode and corner

source [file join [file dirname [info script]] load_layout.tcl]

set check measure_clock_tree
set mode $::env(CHECK_MODE)
set out_file $::env(CHECK_OUT)

# Note any clock path slew limit while the constraints are read
set clock_path_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_path_limit
  if {[lsearch -exact $args -clock_path] >= 0} {
    foreach word $args {
      if {[string is double -strict $word]} {
        if {$clock_path_limit eq "" || $word < $clock_path_limit} {
          set clock_path_limit $word
        }
        break
      }
    }
  }
  sdc_set_max_transition {*}$args
}

# Walk the tree from the clock ports
# Buffers, inverters, muxes and the clock pins of gates pass the clock on.
# Registers and macros end it, and a clock reaching any other pin of them
# is data.
proc clock_tree_pins {} {
  set pins {}
  set kinds [dict create]
  set nets {}
  foreach port {clk ring_clk scan_clk} {
    lappend nets [get_nets $port]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set lib_pin [get_property $pin lib_pin_name]
      if {[regexp {^fakeram|^fakeregfile} $master]} {
        dict set kinds $name macro
        lappend pins $pin
        continue
      }
      if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
        if {$lib_pin eq "CLK"} {
          dict set kinds $name register
          lappend pins $pin
        }
        continue
      }
      if {[regexp {^ICG} $master]} {
        if {$lib_pin ne "CLK"} {
          continue
        }
        set kind gate
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set kind buffer
      } else {
        set kind mux
      }
      dict set kinds $name $kind
      lappend pins $pin
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        if {[dict exists $seen [get_full_name $output]]} {
          continue
        }
        dict set seen [get_full_name $output] 1
        dict set kinds [get_full_name $output] $kind
        lappend pins $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend nets $next
        }
      }
    }
  }
  return [list $pins $kinds]
}

# Find the registers on core port paths
proc port_registers {} {
  set skip {clk ring_clk scan_clk rst_n ring_rst_n bist_start test_mode scan_en bist_mode}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[lsearch -exact $skip $name] < 0 && ![string match ring_* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match ring_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  return $registers
}

if {[catch {
  set corner [lindex [load_layout $check] 0]
  load_mode $check $::env(CHECK_SDC)

  lassign [clock_tree_pins] pins kinds
  puts "$check: $mode $corner: [llength $pins] clock tree pins"
  set registers [port_registers]
  puts "$check: $mode $corner: [dict size $registers] registers on core port paths"

  # Write each clocked pin
  file mkdir [file dirname $out_file]
  set stream [open $out_file w]
  puts $stream "# mode $mode corner $corner clock_path_limit_ps $clock_path_limit"
  puts $stream "pin\tkind\tclocks\tslew_ps\tarrival_ps\tport_register"
  set written 0
  foreach pin $pins {
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_property $clock full_name]
    }
    if {[llength $clocks] == 0} {
      continue
    }
    set name [get_full_name $pin]
    set instance [get_full_name [get_cells -of_objects $pin]]
    set on_port [expr {[dict exists $registers $instance] ? 1 : 0}]
    puts $stream [format "%s\t%s\t%s\t%.2f\t%.2f\t%d" $name [dict get $kinds $name] [join [lsort $clocks] ,] \
      [get_property $pin slew_max] [get_property $pin arrival_max_rise] $on_port]
    incr written
  }
  close $stream
  puts "$check: $mode $corner: $written clocked pins written to $out_file"
} message]} {
  puts "$check: $message"
  puts "$check: FAIL (could not run)"
  exit 2
}
