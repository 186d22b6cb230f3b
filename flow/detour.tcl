# Colfax-L2C: buffer the nets that must go round a macro
#
# Sourced by flow/place.tcl, once the output registers stand in their bands,
# and by flow/repair.tcl. No signal crosses a macro north to south: Metal2
# and Metal3 lie under its obstructions, Metal4 is held back over it for its
# supply pins and Metal5 runs east-west. A net with pins on both sides of the
# tag column goes round the column's end, while the placement estimate draws
# it straight across, so that repair_design sees a short net, leaves it to
# its driver, and sets the buffers it does add over the macro, from where
# legalization moves them to either side. In run closing-2 the T2 row
# registers (size-1 scan flops below T2) drove the vote in the channel above
# T1 that way, up to 410.6 fF, and the channel's write-mask drivers reached
# T2's A_BM pins with up to 0.888 ns of slew against the pins' 0.595 ns.
#
# detour_split moves the loads that lie across a macro from their driver,
# with a detour of more than detour_threshold um round the macro's nearer
# end, onto a buffer at the corner of that end on the driver's side, just
# outside the macro's keep-out. The driver's net then stays on its own side
# of the macro, and the buffer's net runs where the route goes, so that the
# estimates that follow, and the repairs on them, see their true length.
# A buffer set halfway along the macro's side instead, beside T1, drew the
# Steiner tree of a net that also has a pin on T1's upper edge across T1,
# where the global router has no vertical track, and its reroutes inside
# repair_timing and repair_antennas stopped with GRT-0232. It runs again
# after each timing repair, since a repair may take a buffer out.

set detour_threshold 150
set detour_offset [expr {$macro_halo + 5.0}]
set detour_buffer sg13g2_buf_8
set detour_clock_buffer sg13g2_buf_16
set detour_fanout 32

# Centre of an iterm's shapes in dbu
proc detour_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# The macro boxes that a straight connection crosses north to south, with
# both ends within the box's width
proc detour_crossed {boxes a b} {
  lassign $a xa ya
  lassign $b xb yb
  set crossed {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$xa <= $x0 || $xa >= $x1 || $xb <= $x0 || $xb >= $x1} {
      continue
    }
    if {min($ya, $yb) < $y0 && max($ya, $yb) > $y1} {
      lappend crossed $box
    }
  }
  return $crossed
}

# type SIGNAL: the signal nets, at placement and after each timing repair;
# type CLOCK: the built clock trees' nets, before the tree is balanced. The
# tree builder set T1's clock buffer below T2, 1.1 mm of wire round the
# column from T1's clock pins on its upper edge: 0.64 ns of slew at the fast
# corner against the pins' 0.38 ns, and T1 clocked 0.29 ns after T0, which
# the hold repair of the P0 registers' paths into T1 then had to make up
# with delay cells that setup needed (run closing-3).
proc detour_split {{type SIGNAL}} {
  global detour_threshold detour_buffer detour_clock_buffer detour_fanout detour_offset
  set buffer [expr {$type eq "CLOCK" ? $detour_clock_buffer : $detour_buffer}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set threshold [expr {$detour_threshold * $dbu}]
  set offset [expr {$detour_offset * $dbu}]

  # Collect first, since each buffer changes the nets
  set plans {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne $type || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # Leave out pad cells, tie cells and nets of more than detour_fanout
    # loads, which repair_design buffers as trees
    if {$driver eq "" || [regexp {^sg13g2_(IOPad|tie)} [[[$driver getInst] getMaster] getName]] || \
        [llength [$net getITerms]] > $detour_fanout + 1} {
      continue
    }
    set origin [detour_xy $driver]
    lassign $origin xd yd
    # Far loads, grouped by the side of the driver they lie on, each group
    # with the box of the macros it crosses and its loads' mean x
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {$type eq "SIGNAL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set place [detour_xy $iterm]
      set crossed [detour_crossed $boxes $origin $place]
      if {![llength $crossed]} {
        continue
      }
      lassign $place xl yl
      set span [lindex $crossed 0]
      foreach box $crossed {
        lassign $box x0 y0 x1 y1
        lassign $span sx0 sy0 sx1 sy1
        set span [list [expr {min($sx0, $x0)}] [expr {min($sy0, $y0)}] [expr {max($sx1, $x1)}] [expr {max($sy1, $y1)}]]
      }
      lassign $span x0 y0 x1 y1
      if {min($xd + $xl - 2 * $x0, 2 * $x1 - $xd - $xl) <= $threshold} {
        continue
      }
      set side [expr {$yl > $yd ? "north" : "south"}]
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $groups $side]} {
        lassign [dict get $groups $side] pins group_span sum_x
        lassign $group_span sx0 sy0 sx1 sy1
        set span [list [expr {min($sx0, $x0)}] [expr {min($sy0, $y0)}] [expr {max($sx1, $x1)}] [expr {max($sy1, $y1)}]]
        dict set groups $side [list [linsert $pins end $pin] $span [expr {$sum_x + $xl}]]
      } else {
        dict set groups $side [list [list $pin] $span $xl]
      }
    }
    # Go round the nearer end, from the corner on the driver's side
    dict for {side group} $groups {
      lassign $group far span sum_x
      lassign $span x0 y0 x1 y1
      set xl [expr {$sum_x / [llength $far]}]
      set west [expr {$xd + $xl - 2 * $x0}]
      set east [expr {2 * $x1 - $xd - $xl}]
      if {$west <= $east} {
        set x [expr {$x0 - $offset}]
        set detour $west
      } else {
        set x [expr {$x1 + $offset}]
        set detour $east
      }
      if {$side eq "south"} {
        set y [expr {$y1 + $offset}]
      } else {
        set y [expr {$y0 - $offset}]
      }
      lappend plans [list [$net getName] $x $y $far $detour]
    }
  }

  set count 0
  set total 0.0
  foreach plan $plans {
    lassign $plan net_name x y far detour
    set loads {}
    foreach pin $far {
      set found [get_pins -quiet $pin]
      if {$found eq ""} {
        puts "detour: no pin $pin on $net_name"
        exit 1
      }
      lappend loads $found
    }
    set name [expr {$type eq "CLOCK" ? "detour_clock_$count" : "detour_buffer_$count"}]
    insert_buffer -buffer_cell $buffer -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    # Find the buffer from a load, since insert_buffer may append a number
    set inst ""
    foreach iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match ${name}* [$inst getName]]} {
      puts "detour: $name was not inserted on $net_name"
      exit 1
    }
    if {$type eq "CLOCK"} {
      [[$inst findITerm X] getNet] setSigType CLOCK
    }
    incr count
    set total [expr {$total + double($detour) / $dbu}]
  }
  puts [format "detour: %d buffers (%s) at the ends of macros for %s loads across them, mean detour %.0f um" \
    $count $buffer [string tolower $type] [expr {$count ? $total / $count : 0}]]
  return $count
}
