# Scan insertion

set previous_stage 2_floorplan
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Swap flops for scan flops
# SDFHx1 to x3 are the scan twins of DFFHQNx1 to x3, with the same QN
# output. Flops with an asynchronous clear (the reset synchronizers) have no
# twin and stay plain.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"

# Open every clock gate in shift
# Synthesis ties the test enable of the clock gates that it infers low, so
# the registers behind them would not shift. Those pins move to scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {[$net getBTermCount] > 0 || $driver eq "NULL" ||
        ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr opened
}
puts "scan: clock gates opened by scan_en: $opened"

# Place for stitching
global_placement -density 0.6

# Find each register's clock root
# The clock is followed from each root port through combinational cells and
# clock gates; registers and macros end the search.
proc registers_behind {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend found $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
set core_registers [registers_behind clk]
set ring_registers [registers_behind ring_clk]

# Keep the scan flops of each domain
set domain [dict create]
foreach registers [list $core_registers $ring_registers] name {core ring} {
  foreach inst $registers {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain [$inst getName] $name
    }
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![dict exists $domain [$inst getName]]} {
      error "scan: [$inst getName] is on neither the core nor the ring clock"
    }
    lappend scan_flops $inst
  }
}

# Find synchronizer first stages
# A first stage takes its data from a register of the other domain or
# straight from a port, through buffers and inverters at most. Its own
# output must never reach a scan output, so no chain ends on one.
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst getFirstInput] getNet]
      continue
    }
    return $inst
  }
  return none
}
set first_stage [dict create]
foreach inst $scan_flops {
  set source [data_source [$inst findITerm D]]
  if {$source eq "port"} {
    dict set first_stage [$inst getName] 1
  } elseif {$source ne "none" && [dict exists $domain [$source getName]] &&
            [dict get $domain [$source getName]] ne [dict get $domain [$inst getName]]} {
    dict set first_stage [$inst getName] 1
  }
}
puts "scan: [llength $scan_flops] scan flops, [llength $ring_registers] registers on\
  the ring clock, [dict size $first_stage] synchronizer first stages or port registers"

# Order flops along a Hilbert curve over the core
proc hilbert_index {x y order} {
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set up [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
set core [$block getCoreArea]
set cell_size [expr {max([$core dx], [$core dy]) / 1024.0}]
foreach name {core ring} {
  set keyed {}
  foreach inst $scan_flops {
    if {[dict get $domain [$inst getName]] ne $name} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {min(1023, int(($x - [$core xMin]) / $cell_size))}]
    set row [expr {min(1023, int(($y - [$core yMin]) / $cell_size))}]
    lappend keyed [list [hilbert_index $column $row 10] $inst]
  }
  set ordered($name) {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered($name) [lindex $pair 1]
  }
}

# Cut the order into balanced chains
# Core flops come first and ring flops last, so the scan inputs meet core
# flops, whose clock the port delays count from, and a lockup latch on the
# core clock hands over to the ring flops at the end of the last chain.
# The two trees then need not be balanced against each other in shift.
set chain_count 16
set order [concat $ordered(core) $ordered(ring)]
set chain_length [expr {([llength $order] + $chain_count - 1) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members($chain) [lrange $order [expr {$chain * $chain_length}] \
    [expr {($chain + 1) * $chain_length - 1}]]
}

# Keep synchronizer first stages off the chain ends
# The flop that takes the end comes from the same clock as the last one.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set list $members($chain)
  set last_clock [dict get $domain [[lindex $list end] getName]]
  for {set index [expr {[llength $list] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $list $index] getName]
    if {[dict get $domain $name] ne $last_clock} {
      set index -1
      break
    }
    if {![dict exists $first_stage $name]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain has no flop that may end it"
  }
  set members($chain) [concat [lreplace $list $index $index] [list [lindex $list $index]]]
}

# Stitch the chains
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance cell clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  set ring_count 0
  foreach inst $members($chain) {
    set clock [dict get $domain [$inst getName]]
    if {$position > 0 && $clock ne $previous_clock} {
      set last_flop [lindex $members($chain) [expr {$position - 1}]]
      set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_$chain]
      $lockup setLocation {*}[$last_flop getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_out_$chain]
      [$lockup findITerm Q] connect $previous
      puts $chain_file "$chain $position [$lockup getName] DLLx1_ASAP7_75t_R $previous_clock"
      incr position
    }
    set previous_clock $clock
    if {$clock eq "ring"} {
      incr ring_count
    }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[$inst getName]]
      [$inst findITerm QN] connect $previous
    }
    puts $chain_file "$chain $position [$inst getName] [[$inst getMaster] getName]\
      [dict get $domain [$inst getName]]"
    incr position
  }

  # Drive the scan output from the chain end
  # The RTL ties every scan output low through a port buffer, whose input
  # is moved from the tie cell to the last flop.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] getFirstInput] disconnect
    [[$driver getInst] getFirstInput] connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    $buffer setLocation {*}[[lindex $members($chain) end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
  puts "scan: chain $chain has $position cells, $ring_count of them on the ring clock"
}
close $chain_file

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {[regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      puts "scan: removing unused tie cell [$inst getName]"
      odb::dbInst_destroy $inst
    }
  }
}

# Save the scan netlist
global_connect
write_db $build_dir/3_scan.odb
write_verilog $build_dir/3_scan.v
puts "scan: saved $build_dir/3_scan.odb and $build_dir/scan_chains.txt"
