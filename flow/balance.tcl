# Colfax-L2C: balance the core clock tree after the tree builder
#
# Sourced by flow/repair.tcl on placement estimates and by flow/route.tcl on
# a global route of its own. The tree builder balances the branches behind
# the clock gates against the free branches coarsely, and on its own wire
# estimate. After the tree of run closing-2 (slow corner, placement
# estimates) the core_clk sinks arrived from 3.168 ns, at the registers
# behind the P0 codeword gate, to 3.799 ns; on its global routes from
# 3.172 ns to 3.990 ns, the latest being the transmit FIFO's 541 registers in
# the north-east corner, behind delay buffers that the builder had set for
# its own estimate.
#
# balance_clock_tree works on the slow corner's core_clk arrivals at the
# register and macro clock pins, against a window from the median less
# balance_low to the median plus balance_high:
# - lift: each largest subtree (gate, buffer or single sink) whose latest
#   sink arrives before the window gets clock buffers ahead of its input,
#   one a round, until its earliest sink is inside the window or its latest
#   is within balance_target of the median;
# - trim (with trim 1): each delay buffer of the builder (delaybuf_*, one
#   load) whose subtree reaches past the window loses that buffer, when its
#   subtree's earliest sink stays inside the window without it.
# The skew check (flow/skew.tcl) reads both corners afterwards.

set balance_low 0.15
set balance_high 0.20
set balance_target 0.05
set balance_buffer sg13g2_buf_4
set balance_rounds 16

proc balance_update {parasitics} {
  estimate_parasitics -$parasitics
  sta::worst_slack_cmd max
}

# Latest rising core_clk arrival at a pin at the slow corner, or "" if none
proc balance_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] && \
        $corner eq "slow" && $clock eq "core_clk"} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock input of a tree cell: A of a buffer or inverter, CLK of a gate
proc balance_input {inst} {
  if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    return [$inst findITerm A]
  }
  return [$inst findITerm CLK]
}

# Register and macro clock pins (odb iterms) on core_clk, with their arrivals
proc balance_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pins {}
    if {[$master isBlock]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          lappend pins [$mterm getName]
        }
      }
    } elseif {[string match sg13g2_*df* [$master getName]]} {
      lappend pins CLK
    }
    foreach pin $pins {
      set arrival [balance_arrival [get_pins "[$inst getName]/$pin"]]
      if {$arrival ne ""} {
        lappend sinks [$inst findITerm $pin] $arrival
      }
    }
  }
  return $sinks
}

proc balance_median {sinks} {
  set arrivals [lsort -real [dict values $sinks]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Each tree cell's subtree: earliest and latest sink, keyed by instance name
proc balance_cones {sinks} {
  set cones {}
  dict for {iterm arrival} $sinks {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [balance_driver $net]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$driver getMaster] getName]]} {
        break
      }
      set name [$driver getName]
      if {[dict exists $cones $name]} {
        lassign [dict get $cones $name] low high
        dict set cones $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      } else {
        dict set cones $name [list $arrival $arrival]
      }
      set net [[balance_input $driver] getNet]
    }
  }
  return $cones
}

# Put a buffer ahead of an input pin, beside its cell
proc balance_insert {iterm} {
  global balance_buffer balance_count
  set block [ord::get_db_block]
  set name balance_buffer_$balance_count
  incr balance_count
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] $name]
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm X] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Take a buffer out, its loads onto its input net
proc balance_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc balance_clock_tree {parasitics trim} {
  global balance_low balance_high balance_target balance_rounds balance_count
  # Judge the tree in the functional mode, as the skew check does: with the
  # scan and BIST enables free, the timer takes the latest arrival over the
  # test paths through the clock gates and multiplexers as well
  set_case_analysis 0 [get_ports {scan_en mbist_en}]
  set balance_count [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] balance_buffer_*]]
  balance_update $parasitics
  set sinks [balance_sinks]
  if {![dict size $sinks]} {
    puts "balance: no core_clk arrival at any sink"
    exit 1
  }
  set median [balance_median $sinks]
  set arrivals [lsort -real [dict values $sinks]]
  puts [format "balance: %d core_clk sinks from %.3f to %.3f ns, median %.3f ns (slow corner, %s)" \
    [dict size $sinks] [lindex $arrivals 0] [lindex $arrivals end] $median $parasitics]

  # Lift: the largest early subtrees, found once, then a buffer a round
  set cones [balance_cones $sinks]
  set roots {}
  dict for {iterm arrival} $sinks {
    set node $iterm
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [balance_driver $net]
      if {$driver eq "" || ![dict exists $cones [$driver getName]] || \
          [lindex [dict get $cones [$driver getName]] 1] >= $median - $balance_low} {
        break
      }
      set node [balance_input $driver]
      set net [$node getNet]
    }
    if {$arrival < $median - $balance_low} {
      dict lappend roots $node $iterm
    }
  }
  set lifted 0
  for {set round 0} {$round < $balance_rounds && [dict size $roots]} {incr round} {
    set next {}
    dict for {node members} $roots {
      set low ""
      set high ""
      foreach member $members {
        set arrival [balance_arrival [get_pins "[[$member getInst] getName]/[[$member getMTerm] getName]"]]
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
      }
      if {$low >= $median - $balance_low || $high >= $median - $balance_target} {
        continue
      }
      balance_insert $node
      incr lifted
      dict set next $node $members
    }
    set roots $next
    if {[dict size $roots]} {
      balance_update $parasitics
    }
  }
  puts "balance: $lifted buffers ahead of early subtrees"

  # Trim: the builder's delay buffers ahead of late subtrees
  set trimmed 0
  if {$trim} {
    for {set round 0} {$round < $balance_rounds} {incr round} {
      balance_update $parasitics
      set sinks [balance_sinks]
      set cones [balance_cones $sinks]
      set candidates {}
      dict for {name cone} $cones {
        lassign $cone low high
        if {![string match delaybuf_* $name] || $high <= $median + $balance_high} {
          continue
        }
        set inst [[ord::get_db_block] findInst $name]
        set output [[$inst findITerm X] getNet]
        if {[llength [lsearch -all -inline [lmap iterm [$output getITerms] {$iterm isInputSignal}] 1]] != 1} {
          continue
        }
        set output_arrival [balance_arrival [get_pins $name/X]]
        set input_arrival [balance_arrival [get_pins $name/A]]
        if {$output_arrival eq "" || $input_arrival eq ""} {
          puts "balance: no core_clk arrival at $name"
          exit 1
        }
        set delay [expr {$output_arrival - $input_arrival}]
        if {$low - $delay < $median - $balance_low} {
          continue
        }
        lappend candidates [list $high $name]
      }
      # Take one buffer a branch a round: the one nearest the sinks of each
      set picked {}
      foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        set name [lindex $candidate 1]
        set inst [[ord::get_db_block] findInst $name]
        set below 0
        foreach other $picked {
          # skip a buffer that lies above or below one already taken
          set net [[balance_input [[ord::get_db_block] findInst $other]] getNet]
          while {$net ne "NULL"} {
            set driver [balance_driver $net]
            if {$driver eq "" || ![dict exists $cones [$driver getName]]} {
              break
            }
            if {[$driver getName] eq $name} {
              set below 1
              break
            }
            set net [[balance_input $driver] getNet]
          }
          set net [[balance_input $inst] getNet]
          while {$net ne "NULL" && !$below} {
            set driver [balance_driver $net]
            if {$driver eq "" || ![dict exists $cones [$driver getName]]} {
              break
            }
            if {[$driver getName] eq $other} {
              set below 1
            }
            set net [[balance_input $driver] getNet]
          }
        }
        if {!$below} {
          lappend picked $name
        }
      }
      if {![llength $picked]} {
        break
      }
      foreach name $picked {
        balance_remove [[ord::get_db_block] findInst $name]
        incr trimmed
      }
      puts "balance: round $round, [llength $picked] delay buffers taken out"
    }
  }
  puts "balance: $trimmed delay buffers taken out"

  balance_update $parasitics
  set arrivals [lsort -real [dict values [balance_sinks]]]
  puts [format "balance: after, core_clk sinks from %.3f to %.3f ns (slow corner, %s)" \
    [lindex $arrivals 0] [lindex $arrivals end] $parasitics]
  unset_case_analysis [get_ports {scan_en mbist_en}]
  return [expr {$lifted + $trimmed}]
}
