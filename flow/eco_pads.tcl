# Colfax-L2C output-pad plan for the timing ECO, one corner a session
#
# The outputs timed against the forwarded clock (tx_data, tx_valid) and
# rx_ready are left out of the two-corner repair (flow/tree_timing.tcl), since
# with both corners loaded the forwarded clock's latency mixes them. This
# script reads the routed database at one corner alone:
# - at the fast corner it writes each output's hold slack;
# - at the slow corner it reads those, takes each output's setup slack, and
#   writes the edits that flow/eco.tcl makes before its repairs: a delay cell
#   before the pad of an output short of hold, where setup can pay for it,
#   and a smaller delay cell in place of the last one before the pad of an
#   output short of setup, where hold can pay for it.
# Run column-east read rx_ready's hold at -0.205 ns (fast), tx_valid's at
# -0.018 ns (fast) and tx_data[4]'s setup at -0.144 ns (slow) on its
# extracted wires, all three repaired only on placement estimates before.

source flow/settings.tcl
set corner $::env(FLOW_CORNER)
define_corners $corner
foreach lib [expr {$corner eq "slow" ? $::env(FLOW_LIBS_SLOW) : $::env(FLOW_LIBS_FAST)}] {
  read_liberty $lib
}
read_db $::env(FLOW_ECO_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef [file rootname $::env(FLOW_ECO_SPEF)]_$corner.spef
set_propagated_clock [all_clocks]

set ports [get_ports {tx_data[*] tx_valid rx_ready}]
set figures $::env(FLOW_ECO_PADS)_fast.txt

# Delay of each delay cell driving a pad's input, in ns, fast and slow
# Read from the kit's Liberty at 65 fF and 0.17 ns input slew, the pad input
# and its wire: the cell's own delay, less the little that its driver gains.
set delays {
  sg13g2_dlygate4sd1_1 {0.24 0.54}
  sg13g2_dlygate4sd2_1 {0.29 0.63}
  sg13g2_dlygate4sd3_1 {0.43 0.94}
}
set hold_target 0.10
set setup_target 0.05

proc pad_of {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm [get_name $port]] getNet] getITerms] {
    if {[string match sg13g2_IOPadOut* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "eco_pads: no output pad on [get_name $port]"
}
proc pad_driver {pad} {
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_pads: nothing drives [$pad getName]/c2p"
}
proc slack_of {port delay} {
  set end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
  if {$end eq ""} {
    error "eco_pads: no $delay path to [get_name $port]"
  }
  sta::time_sta_ui [$end slack]
}

if {$corner eq "fast"} {
  set handle [open $figures w]
  foreach port $ports {
    puts $handle [list [get_name $port] [slack_of $port min]]
  }
  close $handle
  puts "eco_pads: hold of [llength $ports] outputs at the fast corner in $figures"
  exit 0
}

# Slow corner: decide, port by port
set handle [open $figures r]
set hold [dict create {*}[join [split [string trim [read $handle]] "\n"]]]
close $handle
set plan [open $::env(FLOW_ECO_PLAN) a]
puts $plan "# Output-pad edits, written by flow/eco_pads.tcl"
set edits 0
foreach port $ports {
  set name [get_name $port]
  if {![dict exists $hold $name]} {
    error "eco_pads: no fast-corner hold figure for $name in $figures"
  }
  set hold_slack [dict get $hold $name]
  set setup_slack [slack_of $port max]
  set pad [pad_of $port]
  set driver [pad_driver $pad]
  set master [[$driver getMaster] getName]
  if {$hold_slack < $hold_target} {
    # The smallest cell that mends hold, if setup can pay for it
    set chosen ""
    foreach cell [dict keys $delays] {
      lassign [dict get $delays $cell] fast slow
      if {$hold_slack + $fast >= $hold_target && $setup_slack - $slow >= $setup_target} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "eco_pads: %s short of hold (%.3f ns fast) with %.3f ns of setup (slow): no delay cell fits" \
        $name $hold_slack $setup_slack]
      continue
    }
    puts $plan [list eco_pad_delay $name [$pad getName] $chosen]
    puts [format "eco_pads: %s hold %.3f ns (fast), setup %.3f ns (slow): %s before its pad" \
      $name $hold_slack $setup_slack $chosen]
    incr edits
  } elseif {$setup_slack < $setup_target && [dict exists $delays $master]} {
    # A smaller cell in place of the last delay cell, if hold can pay for it
    lassign [dict get $delays $master] old_fast old_slow
    set chosen ""
    foreach cell [dict keys $delays] {
      lassign [dict get $delays $cell] fast slow
      if {$slow < $old_slow && $setup_slack + $old_slow - $slow >= $setup_target && \
          $hold_slack - $old_fast + $fast >= $hold_target} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "eco_pads: %s short of setup (%.3f ns slow) with %.3f ns of hold (fast): no smaller cell fits" \
        $name $setup_slack $hold_slack]
      continue
    }
    puts $plan "replace_cell \[get_cells [list [$driver getName]]\] $chosen"
    puts [format "eco_pads: %s setup %.3f ns (slow), hold %.3f ns (fast): %s %s for %s" \
      $name $setup_slack $hold_slack [$driver getName] $master $chosen]
    incr edits
  } elseif {$setup_slack < $setup_target} {
    puts [format "eco_pads: %s short of setup (%.3f ns slow), and no delay cell drives its pad" $name $setup_slack]
  }
}
close $plan
puts "eco_pads: $edits output edits"
