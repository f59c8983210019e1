# Delay from the fall of each reset pin to the fall of the outputs it gates
#
# An output that falls with its reset pin follows the pin through the reset
# synchronizer's asynchronous clear and a gate, so a transfer can still take
# place at a clock edge that comes sooner than this delay after the pin
# falls. The clear arcs of the registers, which timing leaves out by
# default, are timed here. CHECK_GATED lists pin:output pairs, and the table
# gives the delay of each at the one corner loaded.

source [file join [file dirname [info script]] load_layout.tcl]

set check measure_reset_gates

if {[catch {
  set corners [load_layout $check]
  if {[llength $corners] != 1} {
    error "one corner at a time, not $corners"
  }
  set sta_preset_clear_arcs_enabled 1
  load_mode $check $::env(CHECK_SDC)

  set table [open $::env(CHECK_OUT).part w]
  puts $table "pin\toutput\tcorner\tdelay_ps\tcells"
  foreach pair $::env(CHECK_GATED) {
    lassign [split $pair :] pin output
    set paths [find_timing_paths -path_delay max -fall_from [get_ports $pin] -fall_to [get_ports $output]]
    if {[llength $paths] != 1} {
      error "no path from the fall of $pin to the fall of $output"
    }
    set points [get_property [lindex $paths 0] points]
    set arrival [get_property [lindex $points end] arrival]
    set cells {}
    foreach point $points {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] eq "output" && [string first / [get_full_name $point_pin]] >= 0} {
        lappend cells [get_property [get_cells -of_objects $point_pin] ref_name]
      }
    }
    puts $table [format "%s\t%s\t%s\t%.1f\t%s" $pin $output [lindex $corners 0] $arrival [join $cells ,]]
    puts [format "%s: %s falls %.1f ps after %s at the %s corner, through %d cells" \
      $check $output $arrival $pin [lindex $corners 0] [llength $cells]]
  }
  close $table
  file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
} message]} {
  puts "$check: $message"
  puts "$check: FAIL (could not run)"
  exit 2
}
