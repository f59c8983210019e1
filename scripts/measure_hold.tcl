# Hold paths of one mode

source [file join [file dirname [info script]] load_layout.tcl]

set check measure_hold
set mode $::env(CHECK_MODE)
set out_dir $::env(HOLD_DIR)
set shared_file $::env(HOLD_SHARED)

# Name a path end and its clock
proc point_name {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return "-"
  }
  return [get_full_name $pin]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_property $clock full_name]
}

# Write one path as a table row
proc path_row {path} {
  return [format "%.3f\t%s\t%s\t%s\t%s" [get_property $path slack] \
    [point_name [get_property $path startpoint]] [clock_name [get_property $path startpoint_clock]] \
    [point_name [get_property $path endpoint]] [clock_name [get_property $path endpoint_clock]]]
}

if {[catch {
  if {![file exists $shared_file]} {
    error "missing buffer list $shared_file"
  }
  set corner [lindex [load_layout $check] 0]
  load_mode $check $::env(CHECK_SDC)
  file mkdir $out_dir

  # Find the worst hold path to every endpoint
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  puts "$check: $mode $corner: [llength $paths] hold endpoints timed"
  set stream [open $out_dir/${mode}_endpoints.tsv w]
  puts $stream "# mode $mode corner $corner"
  puts $stream "slack_ps\tstart\tstart_clock\tend\tend_clock"
  foreach path $paths {
    puts $stream [path_row $path]
  }
  close $stream

  # Keep the full report of the worst paths
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 2 > $out_dir/${mode}_worst.rpt
  report_worst_slack -min -digits 2

  # Time the tightest path through each buffer on the list
  # These buffers sit on nets of several path classes, and the path that
  # needs the delay most decides their class.
  set source [open $shared_file]
  set buffers [split [string trim [read $source]] "\n"]
  close $source
  set stream [open $out_dir/${mode}_through.tsv w]
  puts $stream "# mode $mode corner $corner"
  puts $stream "buffer\tslack_ps\tstart\tstart_clock\tend\tend_clock"
  set timed 0
  foreach buffer $buffers {
    if {$buffer eq ""} {
      continue
    }
    set pin [get_pins -quiet $buffer/A]
    if {$pin eq ""} {
      error "no buffer $buffer in the layout"
    }
    set path [find_timing_paths -path_delay min -through $pin]
    if {[llength $path] == 0} {
      puts $stream "$buffer\t-\t-\t-\t-\t-"
      continue
    }
    puts $stream "$buffer\t[path_row [lindex $path 0]]"
    incr timed
  }
  close $stream
  puts "$check: $mode $corner: $timed of [llength $buffers] listed buffers lie on a timed hold path"
} message]} {
  puts "$check: $message"
  puts "$check: FAIL (could not run)"
  exit 2
}
