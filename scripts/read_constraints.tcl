# Read-back of one mode's hand-off constraints

set design jacamar_dsra
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc $::env(VIEW_SDC)
set failures 0

proc fail {message} {
  global failures
  puts "read_constraints: FAIL $message"
  incr failures
}

# Refuse a file that still leans on the sign-off helper
set stream [open $sdc r]
set text [read $stream]
close $stream
if {[regexp -line {^\s*source\s} $text]} {
  fail "$sdc still sources another file"
}
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff} {
  if {[string first $word $text] >= 0} {
    fail "$sdc still holds '$word'"
  }
}

# Read the fast corner and the final netlist
# The writer loaded the slow corner first, so a library name that it left
# in the file would not be found here.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$stamp.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
puts "read_constraints: linked $::env(VIEW_NETLIST), [llength [get_cells *]] instances"

# Look up every object that the file names
# Clocks are looked up once the file has made them.
set patterns {}
foreach {match kind pattern} [regexp -all -inline {\[get_(ports|pins|cells|nets|lib_cells|clocks) \{([^\}]*)\}\]} $text] {
  dict set patterns $kind $pattern 1
}
proc look_up {kinds} {
  global patterns
  set found 0
  foreach kind $kinds {
    if {![dict exists $patterns $kind]} {
      continue
    }
    foreach pattern [dict keys [dict get $patterns $kind]] {
      if {[llength [get_$kind -quiet $pattern]] == 0} {
        fail "get_$kind {$pattern} matches nothing"
      } else {
        incr found
      }
    }
  }
  return $found
}
set found [look_up {ports pins cells nets lib_cells}]

# Read the file and count its commands
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc stopped: $message"
} else {
  incr found [look_up clocks]
  set commands {}
  foreach line [split $text "\n"] {
    if {[regexp {^(set_\w+|create_\w+)} $line -> command]} {
      dict incr commands $command
    }
  }
  puts "read_constraints: $sdc: $found objects found, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
  dict for {command count} $commands {
    puts "read_constraints:   $count $command"
  }
}

if {$failures} {
  puts "read_constraints: $failures failures"
  exit 1
}
puts "read_constraints: $sdc read back"
