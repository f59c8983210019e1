# Scan chain procedures

set scan_chain_count 16

# Find the registers behind a clock port
# The clock is followed through combinational cells and clock gates.
# Registers and macros end the search.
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

# Map each scan flop to its clock domain
proc scan_domains {} {
  set domain [dict create]
  foreach port {clk ring_clk} name {core ring} {
    foreach inst [registers_behind $port] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domain [$inst getName] $name
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]]} {
      error "scan: [$inst getName] is on neither the core nor the ring clock"
    }
  }
  return $domain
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

proc first_stages {domain} {
  set block [ord::get_db_block]
  set found [dict create]
  dict for {name clock} $domain {
    set source [data_source [[$block findInst $name] findITerm D]]
    if {$source eq "port"} {
      dict set found $name 1
    } elseif {$source ne "none" && [dict exists $domain [$source getName]] &&
              [dict get $domain [$source getName]] ne $clock} {
      dict set found $name 1
    }
  }
  return $found
}

# Index a point on a Hilbert curve of 2^order cells a side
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

# Sort instances along the Hilbert curve over the core
proc hilbert_order {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set cell_size [expr {max([$core dx], [$core dy]) / 1024.0}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {max(0, min(1023, int(($x - [$core xMin]) / $cell_size)))}]
    set row [expr {max(0, min(1023, int(($y - [$core yMin]) / $cell_size)))}]
    lappend keyed [list [hilbert_index $column $row 10] $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# List the input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow a chain's input port through its port buffers
proc chain_input_net {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst getFirstOutput] getNet]
  }
}

# Find the buffer that drives a chain's output port from the last flop
# Returns NULL where no buffer stands between the flop and the port.
proc chain_output_buffer {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set found NULL
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $found
    }
    set found [$driver getInst]
    set net [[$found getFirstInput] getNet]
    if {$net eq "NULL" || [llength [net_loads $net]] != 1 || [$net getBTermCount] > 0} {
      return $found
    }
  }
}

# Cut an order into balanced chains and stitch them
# Core flops come first and ring flops last, so the scan inputs meet core
# flops, whose clock the port delays count from, and a lockup latch on the
# core clock hands over to the ring flops at the end of the last chain. The
# flop that ends a chain is never a synchronizer first stage.
proc stitch_chains {order domain first_stage chain_file_name {arrivals {}}} {
  global scan_chain_count
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set chain_length [expr {([llength $order] + $scan_chain_count - 1) / $scan_chain_count}]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members($chain) [lrange $order [expr {$chain * $chain_length}] \
      [expr {($chain + 1) * $chain_length - 1}]]
  }

  # Start each chain at its earliest clocked core flop
  # Timing names the flops without the escapes of the database. A scan
  # input is timed from the mean clock arrival, so a chain that
  # starts on a late leaf needs hold delay on a long port wire, which the
  # router's estimate of that wire can miss. The core part of a chain turns
  # round, at the cost of one more step between leaves.
  if {[dict size $arrivals] > 0} {
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
      set core_part {}
      set ring_part {}
      foreach inst $members($chain) {
        if {[dict get $domain [$inst getName]] eq "core"} {
          lappend core_part $inst
        } else {
          lappend ring_part $inst
        }
      }
      set head 0
      set earliest {}
      for {set index 0} {$index < [llength $core_part]} {incr index} {
        set name [string map {\\ {}} [[lindex $core_part $index] getName]]
        if {![dict exists $arrivals $name]} {
          error "scan: no clock arrival at $name"
        }
        set arrival [dict get $arrivals $name]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
          set head $index
        }
      }
      set members($chain) [concat [lrange $core_part $head end] \
        [lrange $core_part 0 [expr {$head - 1}]] $ring_part]
    }
  }

  # Keep synchronizer first stages off the chain ends
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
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

  # Connect each chain from its input to its output
  set chain_file [open $chain_file_name w]
  puts $chain_file "# chain position instance cell clock"
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set output_buffer [chain_output_buffer $chain]
    set previous [chain_input_net $chain]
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
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      if {[[$inst findITerm SE] getNet] eq "NULL"} {
        [$inst findITerm SE] connect $scan_enable
      }
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_link_[$inst getName]]
        [$inst findITerm QN] connect $previous
      }
      puts $chain_file "$chain $position [$inst getName] [[$inst getMaster] getName] $clock"
      incr position
    }

    # Drive the scan output from the chain end
    # The RTL ties every scan output low through a port buffer, whose input
    # moves from the tie cell, or the former chain end, to the last flop.
    if {$output_buffer ne "NULL"} {
      [$output_buffer getFirstInput] disconnect
      [$output_buffer getFirstInput] connect $previous
    } else {
      set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
      set driver [$out_net getFirstOutput]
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
}

# Take the chains apart
# Scan inputs come off their nets first, then lockup latches go with their
# nets, and then buffers that only drove scan inputs. Nets that linked a
# flop to the next one stay on the flop's output for the new order.
proc unstitch_chains {} {
  set block [ord::get_db_block]
  set lockups {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
    } elseif {[string match scan_lockup_* [$inst getName]] && [string match DLL* $master_name]} {
      lappend lockups $inst
    }
  }
  foreach inst $lockups {
    set net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  # Remove buffers and inverters left without loads, keeping the port
  # buffers and the spare cells
  # Repair can put an inverter pair on a scan path, which the chain's
  # removal leaves with an undriven input.
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      set input [[$inst getFirstInput] getNet]
      if {$output eq "NULL" || [llength [net_loads $output]] > 0 || [$output getBTermCount] > 0 ||
          ($input ne "NULL" && [$input getBTermCount] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  puts "scan: removed $removed buffers and inverters that drove only scan inputs"
}

# Order scan flops by clock subtree
# The tree is walked from the clock port, depth first. Each net's own flops
# form a group in location order, and the branches below a net follow one
# another in location order of their drivers, so neighbours on a chain hang
# on one leaf net or on nearby leaves of one branch.
proc clock_tree_order {port domain} {
  set ordered {}
  set stack [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set group {}
    set branches {}
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name] || [[$inst getMaster] isBlock] ||
          [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]] &&
          [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $domain $name]} {
        lappend group $inst
      } elseif {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend branches $inst
      }
    }
    lappend ordered {*}[hilbert_order $group]

    # Push branches so that the first in location order comes off first
    foreach inst [lreverse [hilbert_order $branches]] {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return $ordered
}
