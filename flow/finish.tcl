# Colfax-L2C fill cells and final database

source flow/common.tcl
read_db $out/5_3_eco_4.odb

# Fill the rows with plain fill cells
# Decap cells break Metal1 spacing (M1.b) here, so none are used.
filler_placement $fill_cells

# Take the fill cells out of long empty stretches of each row
# Fill cells carry no Activ or GatPoly, and device-layer fill may not lie over
# a cell, so those stretches are left open for the GDS fill to reach the
# density rules. Short gaps keep their fill cells for well continuity.
set gap_min [expr {round($fill_gap_min * [[ord::get_db_block] getDbUnitsPerMicron])}]
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
set removed 0
dict for {y fillers} $rows {
  set run {}
  foreach filler [concat [lsort -integer -index 0 $fillers] {{-1 -1 {}}}] {
    lassign $filler left right inst
    if {[llength $run] && $left != [lindex $run end 1]} {
      if {[lindex $run end 1] - [lindex $run 0 0] >= $gap_min} {
        foreach member $run {
          odb::dbInst_destroy [lindex $member 2]
          incr removed
        }
      }
      set run {}
    }
    if {$inst ne ""} {
      lappend run $filler
    }
  }
}
puts "finish: $removed fill cells taken out of stretches of $fill_gap_min um or more"

# Put a fill cell back where the wells or selects of facing rows would end too close
# An R0 row and the MX row above it share one NWell strip, and each cell's
# well reaches 0.24 um past its sides. Where cells in one row stop 0.48 to
# 1.10 um before cells in the other resume, the two wells face each other 0
# to 0.62 um apart (NW.b, as at 2512.80, 1372.14 in run final-2). A 0.96 um
# fill cell put back at the end of the open stretch makes the wells overlap.
# An MX row and the R0 row above it share the strip along their ground rail,
# where each cell's pSD reaches 0.07 to 0.24 um past its sides. Where cells
# in one row stop one site (0.48 um) before cells in the other resume, the
# two pSD regions can face each other less than 0.31 um apart (pSD.b, as at
# 1016.32, 740.88 in runs closing-5 and closing-7: a buf_8 reaching 0.24 um
# and a scan flop 0.07 um, 0.17 um apart). A 0.48 um fill cell put back at
# the end of the open stretch, whose pSD reaches 0.07 um past its sides,
# joins them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set orients {}
set segments {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict set orients $y [$row getOrient]
  dict lappend segments $y [list [[$row getBBox] xMin] [[$row getBBox] xMax]]
}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" || [string match CORE_* [[$inst getMaster] getType]]} {
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc open_stretches {spans row_end} {
  set stretches {}
  set reach {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$reach ne "" && $low > $reach} {
      lappend stretches [list $reach $low]
    }
    set reach [expr {$reach eq "" ? $high : max($reach, $high)}]
  }
  if {$reach < $row_end} {
    lappend stretches [list $reach $row_end]
  }
  return $stretches
}
# One pass for each shared strip: the lower row's orientation, the fill
# cell, the gaps (um, both ends open) that get one, and the layer's name
set restored 0
set filled {}
foreach {lower_orient filler_name gap_min gap_max layer} {
  R0 sg13g2_fill_2 0.48 1.10 well
  MX sg13g2_fill_1 0.00 0.79 pSD
} {
  set filler [[ord::get_db] findMaster $filler_name]
  set upper_orient [expr {$lower_orient eq "R0" ? "MX" : "R0"}]
  dict for {y orient} $orients {
    set above [expr {$y + $row_height}]
    if {$orient ne $lower_orient || ![dict exists $orients $above] || ![dict exists $cells $y] || ![dict exists $cells $above]} {
      continue
    }
    set lower [open_stretches [dict get $cells $y] [tcl::mathfunc::max {*}[lmap segment [dict get $segments $y] {lindex $segment 1}]]]
    set upper [open_stretches [dict get $cells $above] [tcl::mathfunc::max {*}[lmap segment [dict get $segments $above] {lindex $segment 1}]]]
    foreach {stretches others row_y row_orient} [list $lower $upper $y $lower_orient $upper $lower $above $upper_orient] {
      foreach stretch $stretches {
        lassign $stretch stop resume
        # One fill cell at most at the end of a stretch, for either strip
        if {[dict exists $filled "$row_y $stop"]} {
          continue
        }
        foreach other $others {
          set gap [expr {[lindex $other 1] - $stop}]
          set fits 0
          foreach segment [dict get $segments $row_y] {
            if {[lindex $segment 0] <= $stop && $stop + [$filler getWidth] <= min($resume, [lindex $segment 1])} {
              set fits 1
            }
          }
          if {$gap > $gap_min * $dbu && $gap < $gap_max * $dbu && $fits} {
            set inst [odb::dbInst_create $block $filler "FILLER_FACING_$restored"]
            $inst setOrient $row_orient
            $inst setLocation $stop $row_y
            $inst setPlacementStatus PLACED
            puts [format "finish: fill cell put back at (%.2f, %.2f) for the %s of the facing row" \
              [expr {$stop / double($dbu)}] [expr {$row_y / double($dbu)}] $layer]
            dict set filled "$row_y $stop" 1
            incr restored
            break
          }
        }
      }
    }
  }
}
puts "finish: $restored fill cells put back beside open stretches of the facing row"
check_placement -verbose
global_connect

# Write the database and the DEF
# flow/extract.tcl extracts the wires in a session of its own, since
# extraction drops the router's patches from the database in memory.
write_db $out/final.odb
write_def $out/final.def
