# Colfax-L2C diodes at the macros' inputs, and the rows before the macros' pins

# Give every gate on each net into a macro a protection diode beside it
# The kit's deck counts a diode only from the metal that joins it to the
# gate, and a macro's own wire takes up to 41% of the LEF's ratio. Diodes
# placed by repair_antennas on the router's view left macro inputs at ratios
# of 204 to 263 (run closing-12), and a new route moves such faults to other
# nets, so each macro input and each other gate of its net gets a diode of
# its own before the net is routed.
#
# A macro pin's diode is fixed in one of the free rows before the pin
# (flow/macros.py), in front of it; the other gates' diodes are placed at
# their cells for the legalizer. Each diode records the gate that it serves
# (property macro_diode_gate), so that each ECO round can call this again
# after its buffering:
# - a gate that has its own diode keeps it, moved onto the gate's present net
#   if a new buffer now drives the gate, and gets no other;
# - a diode whose gate is gone, or whose gate's net no longer reaches a
#   macro, is removed;
# - a gate without a diode of its own gets one, unless another diode on its
#   net lies within reach (beyond the keep-out for a macro pin).
# In run closing-13 the diodes were matched to gates by distance alone: each
# round added 121 to 284 diodes for gates whose earlier diode the legalizer
# had set out of reach, six of them on tag macro T1's clock net, and 584
# diodes were left on nets that no longer reached a macro.
# Returns the number of diodes added, moved to another net or removed.
proc macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::diode_cell]
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [expr {round($::macro_halo * $dbu)}]
  set reach [expr {round($::diode_reach * $dbu)}]

  # Rows by their lower edge, and the sites that fixed diodes already take
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $x [$row getOrient] [[$row getSite] getWidth]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set site [lindex [dict get $rows [lindex $row_ys 0]] 2]
  set span [expr {($width + $site - 1) / $site}]
  set taken {}
  set owned {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::diode_cell} {
      continue
    }
    set gate [odb::dbStringProperty_find $inst macro_diode_gate]
    if {$gate ne "NULL"} {
      dict set owned [$gate getValue] $inst
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
      lassign [$inst getLocation] x y
      set first [expr {($x - [lindex [dict get $rows $y] 0]) / $site}]
      for {set i 0} {$i < $span} {incr i} {
        dict set taken $y,[expr {$first + $i}] 1
      }
    }
  }

  # Collect the nets into the macros
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }

  # The gates on those nets, macro pins first, so that their diodes are the fixed ones
  set macro_gates {}
  set gates {}
  set served {}
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[[$cell getMaster] getName] eq $::diode_cell || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$cell getMaster] isBlock]} {
        lappend macro_gates $iterm
      } else {
        lappend gates $iterm
      }
      dict set served [$cell getName]/[[$iterm getMTerm] getName] 1
    }
  }

  # Remove the diodes whose gate no longer needs them
  set removed 0
  dict for {gate diode} $owned {
    if {![dict exists $served $gate]} {
      if {[$diode getPlacementStatus] eq "FIRM"} {
        lassign [$diode getLocation] x y
        set first [expr {($x - [lindex [dict get $rows $y] 0]) / $site}]
        for {set i 0} {$i < $span} {incr i} {
          dict unset taken $y,[expr {$first + $i}]
        }
      }
      odb::dbInst_destroy $diode
      dict unset owned $gate
      incr removed
    }
  }

  set added 0
  set fixed 0
  set moved 0
  set far 0
  foreach iterm [concat $macro_gates $gates] {
    set cell [$iterm getInst]
    set gate [$cell getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set macro [[$cell getMaster] isBlock]

    # A gate's own diode follows it onto its present net
    if {[dict exists $owned $gate]} {
      set diode [dict get $owned $gate]
      set terminal [$diode findITerm A]
      if {[$terminal getNet] ne $net} {
        $terminal disconnect
        $terminal connect $net
        incr moved
      }
      lassign [$diode getLocation] dx dy
      set dx [expr {abs($dx + $width / 2 - $x)}]
      set dy [expr {abs($dy + $height / 2 - $y)}]
      if {$macro ? $dx > $reach || $dy > $halo + $reach : $dx + $dy > $reach} {
        incr far
      }
      continue
    }

    # Skip a gate that has another diode of its net within reach, in front of it for a macro pin
    set near 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] ne $::diode_cell} {
        continue
      }
      lassign [$inst getLocation] dx dy
      set dx [expr {abs($dx + $width / 2 - $x)}]
      set dy [expr {abs($dy + $height / 2 - $y)}]
      if {$macro ? $dx <= $reach && $dy <= $halo + $reach : $dx + $dy <= $reach} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    set diode [odb::dbInst_create $block $master "macro_diode_[incr ::macro_diode_count]"]
    while {$diode eq "NULL"} {
      set diode [odb::dbInst_create $block $master "macro_diode_[incr ::macro_diode_count]"]
    }
    odb::dbStringProperty_create $diode macro_diode_gate $gate
    dict set owned $gate $diode
    [$diode findITerm A] connect $net
    incr added
    set status PLACED
    set target [list [expr {$x - $width / 2}] [lindex [$cell getLocation] 1]]

    # Find free sites in the rows before a macro's pin, in front of it
    if {$macro} {
      foreach row [macro_front_rows $cell $y] {
        lassign [dict get $rows $row] origin orient
        set base [expr {($x - $width / 2 - $origin) / $site}]
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
          set first [expr {$base + $shift}]
          set free 1
          for {set i 0} {$i < $span} {incr i} {
            if {[dict exists $taken $row,[expr {$first + $i}]]} {
              set free 0
              break
            }
          }
          if {$free} {
            for {set i 0} {$i < $span} {incr i} {
              dict set taken $row,[expr {$first + $i}] 1
            }
            set target [list [expr {$origin + $first * $site}] $row]
            $diode setOrient $orient
            set status FIRM
            incr fixed
            break
          }
        }
        if {$status eq "FIRM"} {
          break
        }
      }
    }
    $diode setLocation {*}$target
    $diode setPlacementStatus $status
  }
  puts "macro_diodes: [dict size $nets] nets into macros, [expr {[llength $macro_gates] + [llength $gates]}] gates on them"
  puts "macro_diodes: $added diodes added ($fixed fixed before a macro pin), $moved moved with their gate to its new net, $removed removed"
  puts "macro_diodes: [dict size $owned] gates with a diode of their own, $far of those diodes beyond reach of the gate"
  return [expr {$added + $moved + $removed}]
}
set macro_diode_count 0

# Lower edges of the free rows before a macro pin, nearest the pin first
# (flow/macros.py sets diode_rows of them beyond the keep-out)
proc macro_front_rows {macro y} {
  set block [ord::get_db_block]
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set box [$macro getBBox]
  if {![info exists ::macro_row_ys]} {
    set ::macro_row_ys {}
    foreach row [$block getRows] {
      lappend ::macro_row_ys [lindex [$row getOrigin] 1]
      set ::macro_row_height [[$row getSite] getHeight]
    }
    set ::macro_row_ys [lsort -integer -unique $::macro_row_ys]
  }
  set row_ys $::macro_row_ys
  set height $::macro_row_height
  if {$y - [$box yMin] <= [$box yMax] - $y} {
    set edge [expr {[$box yMin] - $halo - $height}]
    set candidates [lreverse [lmap row $row_ys {expr {$row <= $edge ? $row : [continue]}}]]
  } else {
    set edge [expr {[$box yMax] + $halo}]
    set candidates [lmap row $row_ys {expr {$row >= $edge ? $row : [continue]}}]
  }
  return [lrange $candidates 0 [expr {$::diode_rows - 1}]]
}

# Open the rows before the macros' pins to placement
# flow/macros.py blocks them from floorplan to global routing; they are the
# placement blockages that cover no macro.
proc open_macro_fronts {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set opened 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set covers 0
    foreach macro $macros {
      if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
        set covers 1
        break
      }
    }
    if {!$covers} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
  if {$opened != [llength $macros]} {
    error "macro_diodes: $opened placement blockages outside the macros, expected one before each of the [llength $macros] macros"
  }
  puts "macro_diodes: opened the free rows before the pins of $opened macros"
}

# Set each new cell that drives only macro pins of one macro in front of them
# A buffer planned at a macro pin, or at a macro's centre (the clock-pin slew
# edits of flow/eco_clock.tcl), lies in the keep-out, and the legalizer took
# it to the nearest free site: in run closing-13 a clock buffer for tag macro
# T1's clock pins stood in the channel 100 um beyond them. The cell is set on
# the first free row before the pins, over their mean x, for the legalizer to
# take it to the nearest free site there. Returns the cells so moved.
proc move_to_macro_fronts {cells_before} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || [[$inst getMaster] isBlock] || \
        [[$inst getMaster] getName] eq $::diode_cell} {
      continue
    }
    set macro ""
    set xs {}
    set y 0
    set other 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [[$cell getMaster] getName] eq $::diode_cell} {
          continue
        }
        if {![[$cell getMaster] isBlock] || ($macro ne "" && $macro ne $cell)} {
          set other 1
          break
        }
        set macro $cell
        set pin [$load getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      }
    }
    if {$other || $macro eq ""} {
      continue
    }
    set row [lindex [macro_front_rows $macro $y] 0]
    set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs])) - [[$inst getMaster] getWidth] / 2}]
    $inst setLocation $x $row
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
  puts "macro_fronts: [llength $moved] new cells that drive only macro pins set before them"
  return $moved
}

# Report how far the legalizer took the cells of move_to_macro_fronts
proc report_macro_fronts {cells places} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set worst 0
  foreach inst $cells place $places {
    lassign [$inst getLocation] x y
    set worst [expr {max($worst, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
  }
  puts [format "macro_fronts: %d cells legalized at most %.1f um from their place before the pins" [llength $cells] [expr {$worst / double($dbu)}]]
}
