# Colfax-L2C supply check

source flow/common.tcl
set db_path [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$out/placed.odb"}]
puts "check_power: reading $db_path"
read_db $db_path
set problems 0

# Find supply pins that sit on no net of their kind
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts "check_power: [$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
      incr problems
    }
  }
}

# Check that each core supply net is one piece reaching every cell
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_power: $net: $message"
    incr problems
  } else {
    puts "check_power: $net is connected"
  }
}

# Gather a net's metal on the two top layers, with the vias between them
proc top_metal {net} {
  set nodes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend nodes [list via {TopMetal1 TopMetal2} $rect]
        }
      } elseif {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        lappend nodes [list [$box getWireShapeType] [list [[$box getTechLayer] getName]] $rect]
      }
    }
  }
  return $nodes
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1
                && ($ax0 < $bx1 && $bx0 < $ax1 || $ay0 < $by1 && $by0 < $ay1)}]
}

proc root {name node} {
  upvar 1 $name parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# Group the metal into connected pieces
# Wires on one layer join where they meet, and a via joins the wires on
# either layer that it overlaps.
proc metal_pieces {nodes} {
  set count [llength $nodes]
  set wires {}
  set vias {}
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
    if {[lindex $nodes $i 0] eq "via"} {
      lappend vias $i
    } else {
      lappend wires $i
    }
  }
  foreach i $wires {
    lassign [lindex $nodes $i] kind layer rect
    foreach j $wires {
      if {$j <= $i} {
        continue
      }
      lassign [lindex $nodes $j] other_kind other_layer other_rect
      if {$layer eq $other_layer && [touch $rect $other_rect]} {
        set parent([root parent $j]) [root parent $i]
      }
    }
  }
  foreach i $vias {
    set rect [lindex $nodes $i 2]
    foreach j $wires {
      if {[overlap $rect [lindex $nodes $j 2]]} {
        set parent([root parent $j]) [root parent $i]
      }
    }
  }
  return [lmap i [lsort -integer [array names parent]] {root parent $i}]
}

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Check that each core ring is one closed loop
# Each side must run into both corner squares, and a via must join the two
# layers in every corner square.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "check_power: no $net_name net"
    incr problems
    continue
  }
  set nodes [top_metal $net]
  set metal($net_name) $nodes
  set ring [lsearch -all -inline -index 0 $nodes RING]
  if {![llength $ring]} {
    puts "check_power: $net_name has no core ring"
    incr problems
    continue
  }
  set x0 [tcl::mathfunc::min {*}[lmap item $ring {lindex $item 2 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap item $ring {lindex $item 2 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap item $ring {lindex $item 2 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap item $ring {lindex $item 2 3}]]

  # Sort the ring pieces onto their sides
  set open 0
  foreach side {west east south north} {
    set pieces($side) {}
  }
  foreach item $ring {
    lassign [lindex $item 2] sx0 sy0 sx1 sy1
    if {$sy1 - $sy0 > $sx1 - $sx0} {
      if {$sx0 == $x0} {lappend pieces(west) [lindex $item 2]}
      if {$sx1 == $x1} {lappend pieces(east) [lindex $item 2]}
    } else {
      if {$sy0 == $y0} {lappend pieces(south) [lindex $item 2]}
      if {$sy1 == $y1} {lappend pieces(north) [lindex $item 2]}
    }
  }
  foreach side {west east south north} {
    if {![llength $pieces($side)]} {
      puts "check_power: $net_name ring has no $side side"
      incr open
    }
  }
  if {$open} {
    incr problems $open
    continue
  }
  set band(west) [list $x0 [tcl::mathfunc::max {*}[lmap rect $pieces(west) {lindex $rect 2}]]]
  set band(east) [list [tcl::mathfunc::min {*}[lmap rect $pieces(east) {lindex $rect 0}]] $x1]
  set band(south) [list $y0 [tcl::mathfunc::max {*}[lmap rect $pieces(south) {lindex $rect 3}]]]
  set band(north) [list [tcl::mathfunc::min {*}[lmap rect $pieces(north) {lindex $rect 1}]] $y1]

  # Find stretches of each side that no piece covers
  foreach side {west east south north} {
    if {$side in {west east}} {
      set axis 1
      set start [expr {[lindex $band(south) 1] - 1}]
      set end [expr {[lindex $band(north) 0] + 1}]
    } else {
      set axis 0
      set start [expr {[lindex $band(west) 1] - 1}]
      set end [expr {[lindex $band(east) 0] + 1}]
    }
    set position $start
    foreach rect [lsort -integer -index $axis $pieces($side)] {
      set low [lindex $rect $axis]
      set high [lindex $rect [expr {$axis + 2}]]
      if {$low > $position && $position < $end} {
        puts "check_power: $net_name ring open on its $side side from [microns $position] to [microns [expr {min($low, $end)}]] um"
        incr open
      }
      set position [expr {max($position, $high)}]
    }
    if {$position < $end} {
      puts "check_power: $net_name ring open on its $side side from [microns $position] to [microns $end] um"
      incr open
    }
  }

  # Look for a via in each corner square
  foreach {upright level} {west south east south west north east north} {
    set square [list [lindex $band($upright) 0] [lindex $band($level) 0] [lindex $band($upright) 1] [lindex $band($level) 1]]
    set joined 0
    foreach item [lsearch -all -inline -index 0 $nodes via] {
      if {[overlap [lindex $item 2] $square]} {
        set joined 1
      }
    }
    if {!$joined} {
      puts "check_power: $net_name ring has no via at its $upright-$level corner"
      incr open
    }
  }
  if {$open} {
    incr problems $open
  } else {
    puts "check_power: $net_name ring is closed"
  }
}

# Check that each core supply pad's pin reaches the ring of its net
# The walk starts from the metal that overlaps the pin inside the pad and
# follows the top two layers, where every joint to the ring lies.
set expected 0
foreach side {south north west east} {
  incr expected [llength [lsearch -all -regexp [set pads_$side] {^(vdd|vss):}]]
}
set found 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  incr found
  set pad_name [string map {\\ ""} [$inst getName]]
  set pin [expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
    puts "check_power: pad $pad_name FAIL, its $pin pin is on no core supply net"
    incr problems
    continue
  }
  set net_name [$net getName]
  if {![info exists pieces_of($net_name)]} {
    if {![info exists metal($net_name)]} {
      set metal($net_name) [top_metal $net]
    }
    set pieces_of($net_name) [metal_pieces $metal($net_name)]
  }
  set nodes $metal($net_name)
  set groups $pieces_of($net_name)
  set ring_groups {}
  foreach i [lsearch -all -index 0 $nodes RING] {
    lappend ring_groups [lindex $groups $i]
  }

  # Look for ring-bound metal on the pin itself
  set joined 0
  foreach shape [[$inst findITerm $pin] getGeometries] {
    lassign $shape layer rect
    set rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set i 0
    foreach item $nodes {
      if {[$layer getName] in [lindex $item 1] && [overlap $rect [lindex $item 2]]
          && [lindex $groups $i] in $ring_groups} {
        set joined 1
      }
      incr i
    }
  }
  if {$joined} {
    puts "check_power: pad $pad_name ($net_name) PASS"
  } else {
    puts "check_power: pad $pad_name ($net_name) FAIL, its $pin pin reaches no $net_name ring"
    incr problems
  }
}
if {$found != $expected} {
  puts "check_power: found $found core supply pads, expected $expected from the pad lists"
  incr problems
}

if {$problems} {
  puts "check_power: FAIL, $problems problems"
  exit 1
}
puts "check_power: PASS"
