# Colfax-L2C diodes at the macros' inputs

# Give every gate on each net into a macro a protection diode beside it
# The kit's deck counts a diode only from the metal that joins it to the
# gate, and a macro's own wire takes up to 41% of the LEF's ratio. Diodes
# placed by repair_antennas on the router's view left macro inputs at ratios
# of 204 to 263 (run closing-12), and a new route moves such faults to other
# nets, so each macro input and each other gate of its net gets a diode of
# its own before the net is routed. A macro pin's diode is fixed in one of
# the first rows outside the keep-out, in front of the pin, where the route
# enters the keep-out; the other gates' diodes are placed at their cells for
# the legalizer. Gates that already have a diode within reach are left
# alone, so each ECO round can call this again after its buffering.
# Returns the number of diodes added.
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
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::diode_cell && [$inst getPlacementStatus] eq "FIRM"} {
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

  set added 0
  set fixed 0
  set pins 0
  dict for {name net} $nets {
    set macro_gates {}
    set gates {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[[$cell getMaster] getName] eq $::diode_cell} {
        lassign [$cell getLocation] x y
        lappend diodes [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
      } elseif {[$iterm isInputSignal] && [[$cell getMaster] isBlock]} {
        lappend macro_gates $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend gates $iterm
      }
    }

    # Take the macro pins first, so that their diodes are the fixed ones
    foreach iterm [concat $macro_gates $gates] {
      incr pins
      set cell [$iterm getInst]
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set macro [[$cell getMaster] isBlock]

      # Skip a gate that already has a diode within reach, in front of it for a macro pin
      set near 0
      foreach place $diodes {
        set dx [expr {abs([lindex $place 0] - $x)}]
        set dy [expr {abs([lindex $place 1] - $y)}]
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
      [$diode findITerm A] connect $net
      incr added
      set status PLACED
      set target [list [expr {$x - $width / 2}] [lindex [$cell getLocation] 1]]

      # Find free sites in the first rows beyond a macro's keep-out, in front of its pin
      if {$macro} {
        set box [$cell getBBox]
        set candidates {}
        if {$y - [$box yMin] <= [$box yMax] - $y} {
          set edge [expr {[$box yMin] - $halo - $height}]
          set candidates [lreverse [lmap row $row_ys {expr {$row <= $edge ? $row : [continue]}}]]
        } else {
          set edge [expr {[$box yMax] + $halo}]
          set candidates [lmap row $row_ys {expr {$row >= $edge ? $row : [continue]}}]
        }
        foreach row [lrange $candidates 0 [expr {$::diode_rows - 1}]] {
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
      lappend diodes [list [expr {[lindex $target 0] + $width / 2}] [expr {[lindex $target 1] + $height / 2}]]
    }
  }
  puts "macro_diodes: [dict size $nets] nets into macros, $pins gates on them, $added diodes added, $fixed of them fixed before a macro pin"
  return $added
}
set macro_diode_count 0
