# Colfax-L2C buffer-chain plan for the last timing ECO round
#
# Not in the build: the layout of run closing-14 needs no such edit (its
# rounds meet setup by the fourth). The flow at commit c1e59cd runs this
# script as a planning step of the sixth ECO round ('make eco').
#
# Buffers set at different stages (the detour buffers at the tag column's
# corners, repair_design's wire buffers, an ECO round's slow-driver buffer)
# can leave a failing path on a chain that wanders far from the line between
# its ends. In run closing-13 the enable of the TX FIFO's entry 15 clock gate
# ran from a nor2_2 in the channel between T1 and T0 through ten single-load
# buffers round T1 and T2, about 4.3 mm of chain for 0.74 mm between the
# ends, and read -0.221 ns after the fifth round.
#
# This script reads the routed database in func mode at the slow corner.
# On the worst path to each endpoint under the setup margin it finds each
# run of single-load buffers whose chain is more than chain_ratio times the
# distance between its ends, and writes into the round's plan the removal
# of those buffers and a new chain on the line between the ends: a buffer
# beside the driver, one on each side of every macro keep-out that the line
# crosses (the wire goes over the macro on the top routing layer), and
# others so that no stretch off a macro is longer than chain_spacing.

source flow/settings.tcl
define_corners slow
foreach lib $::env(FLOW_LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(FLOW_ECO_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef [file rootname $::env(FLOW_ECO_SPEF)]_slow.spef
set_propagated_clock [all_clocks]

set setup_select 0.05
set chain_ratio 2.0
set chain_spacing 300.0
set chain_cell sg13g2_buf_8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] placed x y
  if {!$placed} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Macro keep-outs, in um
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

# Find the wandering buffer runs on the worst paths
set runs {}
set seen {}
set ends [find_timing_paths -path_delay max -slack_max $setup_select -group_path_count 100000 -endpoint_path_count 1]
puts "eco_chain: [llength $ends] endpoints under $setup_select ns of setup at the slow corner"
foreach end $ends {
  # The path's pins come from the endpoint back to the clock source
  set iterms {}
  foreach pin [lreverse [[$end path] pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend iterms $iterm
    }
  }
  set run {}
  set driver ""
  foreach iterm $iterms {
    set cell [$iterm getInst]
    set buffer [regexp {^sg13g2_buf_} [[$cell getMaster] getName]]
    if {[$iterm isOutputSignal]} {
      if {$buffer && [llength [signal_loads [$iterm getNet]]] == 1 && $driver ne ""} {
        lappend run $cell
        continue
      }
      set driver $iterm
      set run {}
      continue
    }
    # An input pin: the end of a run unless it enters the next buffer of the chain
    if {$buffer && $driver ne ""} {
      continue
    }
    if {[llength $run] >= 2 && ![dict exists $seen [[lindex $run 0] getName]]} {
      set length 0.0
      set previous [pin_place $driver]
      foreach cell $run {
        set here [pin_place [$cell findITerm A]]
        set length [expr {$length + [distance $previous $here]}]
        set previous $here
      }
      set length [expr {$length + [distance $previous [pin_place $iterm]]}]
      set direct [distance [pin_place $driver] [pin_place $iterm]]
      if {$length > $chain_ratio * $direct} {
        lappend runs [list $driver $run $iterm $length $direct [sta::time_sta_ui [$end slack]]]
        dict set seen [[lindex $run 0] getName] 1
      }
    }
    set run {}
  }
}

# Cut the line between two points at every keep-out that it crosses
# Returns the points just outside each keep-out, in order from the start.
proc crossings {start finish} {
  lassign $start x0 y0
  lassign $finish x1 y1
  set cuts {}
  foreach box $::keep_outs {
    lassign $box bx0 by0 bx1 by1
    set low 0.0
    set high 1.0
    set inside 1
    foreach {delta near far} [list [expr {$x1 - $x0}] [expr {$bx0 - $x0}] [expr {$bx1 - $x0}] \
                                    [expr {$y1 - $y0}] [expr {$by0 - $y0}] [expr {$by1 - $y0}]] {
      if {abs($delta) < 1e-9} {
        if {$near > 0 || $far < 0} {
          set inside 0
        }
        continue
      }
      set t0 [expr {min($near / $delta, $far / $delta)}]
      set t1 [expr {max($near / $delta, $far / $delta)}]
      set low [expr {max($low, $t0)}]
      set high [expr {min($high, $t1)}]
    }
    if {!$inside || $low >= $high} {
      continue
    }
    set step [expr {5.0 / max([distance $start $finish], 1.0)}]
    lappend cuts [expr {max($low - $step, 0.0)}] [expr {min($high + $step, 1.0)}]
  }
  set points {}
  foreach t [lsort -real $cuts] {
    lappend points [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
  }
  return $points
}

# Write the new chains into the plan, with the step that takes the old ones out
# Each new buffer is set in front of the load, or of the buffer set before
# it, and found again as the driver of that pin's net, since insert_buffer
# adds a number to the name it is given. The first buffer is then moved onto
# the driver's net, and the old buffers and the nets between them are
# deleted. remove_buffers is not used, since inside the round's incremental
# global route its merge of nets stopped with GRT-0703.
set plan [open $::env(FLOW_ECO_PLAN) a]
puts $plan "# Buffer chains laid again, written by flow/eco_chain.tcl"
puts $plan {proc eco_chain_lay {driver load points old cell name} {
  set block [ord::get_db_block]
  set target [get_pins $load]
  set count 0
  foreach point [lreverse $points] {
    insert_buffer -buffer_cell $cell -load_pins $target -location $point -buffer_name ${name}_$count -net_name ${name}_${count}_net
    incr count
    set first ""
    foreach iterm [[[sta::sta_to_db_pin $target] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set first [$iterm getInst]
      }
    }
    if {$first eq "" || [[$first getMaster] getName] ne $cell} {
      error "eco_chain: no new buffer in front of [get_full_name $target]"
    }
    set target [get_pins [$first getName]/A]
  }
  set slash [string last / $driver]
  set net [[[$block findInst [string range $driver 0 [expr {$slash - 1}]]] findITerm [string range $driver [expr {$slash + 1}] end]] getNet]
  set input [$first findITerm A]
  $input disconnect
  $input connect $net
  set nets {}
  foreach old_name $old {
    set inst [$block findInst $old_name]
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && $output ne $net} {
      lappend nets $output
    }
    odb::dbInst_destroy $inst
  }
  foreach old_net $nets {
    foreach iterm [$old_net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
        error "eco_chain: [$old_net getName] still has [[$iterm getInst] getName]"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  puts "eco_chain: [llength $old] buffers from $driver to $load replaced by $count"
}}
set count 0
foreach item $runs {
  lassign $item driver run load length direct slack
  set start [pin_place $driver]
  set finish [pin_place $load]

  # Buffers on the line: beside the driver, on each side of every keep-out,
  # and between them wherever a stretch off the macros is over the spacing
  set stops [concat [list $start] [crossings $start $finish] [list $finish]]
  set points [list $start]
  for {set i 0} {$i < [llength $stops] - 1} {incr i} {
    set from [lindex $stops $i]
    set to [lindex $stops [expr {$i + 1}]]
    set pieces [expr {$i % 2 ? 1 : max(1, int(ceil([distance $from $to] / $chain_spacing)))}]
    for {set k 1} {$k < $pieces} {incr k} {
      lappend points [list [expr {[lindex $from 0] + $k * ([lindex $to 0] - [lindex $from 0]) / $pieces}] \
        [expr {[lindex $from 1] + $k * ([lindex $to 1] - [lindex $from 1]) / $pieces}]]
    }
    if {$i < [llength $stops] - 2} {
      lappend points $to
    }
  }

  set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
  puts $plan [list eco_chain_lay $driver_name $load_name $points [lmap cell $run {$cell getName}] $chain_cell \
    eco_chain_$::env(FLOW_ECO_NAME)_$count]
  incr count
  puts [format "eco_chain: %d buffers from %s to %s, %.0f um of chain for %.0f um between the ends, path slack %.3f ns: %d new buffers at %s" \
    [llength $run] [[$driver getInst] getName] [[$load getInst] getName] $length $direct $slack [llength $points] $points]
}
close $plan
puts "eco_chain: [llength $runs] buffer chains laid again"
