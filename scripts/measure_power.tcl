# Power of each recorded activity at the typical corner

source [file join [file dirname [info script]] load_layout.tcl]

set check measure_power

if {[catch {
  load_layout $check
  load_mode $check $::env(CHECK_SDC)

  # Report each run's power by group
  foreach {label activity} $::env(CHECK_ACTIVITY) {
    puts "$check: $label: reading $activity"
    source $activity
    set report_file $::env(CHECK_REPORTS)/$label.rpt
    report_power -digits 6 > $report_file
    set stream [open $report_file]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
        puts "$check: $label: group $group $total"
      }
    }
    close $stream
  }
} message]} {
  puts "$check: $message"
  puts "$check: FAIL (could not run)"
  exit 2
}
