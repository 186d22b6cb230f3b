# Colfax-L2C: slew and load that the routed wires show and the estimate does not
#
# Sourced by flow/eco.tcl after repair_design. repair_design splits a net by
# its Steiner estimate, the shortest path between the pins, while the
# routed wire can be several times longer: the channels west of and between
# the tag macros are full (flow/route.tcl allows their overflow), and the
# global router takes nets round them.
#
# In run closing-4 the first ECO round left 11 macro input pins over their
# slew limit, worst T1's A_BIST_ADDR[0] at 0.86 ns and T2's A_ADDR[0] at
# 0.78 ns. Both nets start at a detour buffer by a west corner of the tag
# column and were routed round its east end, 1.80 and 1.87 mm of wire where
# the path round the west end is about 0.77 mm. Two cells drove more than
# their load limit there: a buf_1 of the placement stage's fanout repair on
# a 1.54 mm route between pins 0.3 mm apart, and a hold delay cell on a
# 1.74 mm route to a load 0.24 mm away. repair_design found all of them and
# changed none, since by its estimate no net needed splitting.
#
# buffer_macro_pin_slews puts drv_pin_cell beside every macro input pin whose
# slew is over drv_pin_share of the limit, driving that pin alone: the long
# wire then ends at a cell input, whose Liberty limit is wider, and the pin
# sees the new cell's edge. buffer_load_violators puts drv_load_cell beside
# every standard cell output over its load limit, driving all its loads.
#
# In run closing-11 every ECO round left two nets over the slow corner's
# slew limit of 2.507 ns: an o21ai_1 and a nand4_1, each driving one load
# 230 and 185 um away through 0.24 and 0.17 pF of routed wire, at 3.61 and
# 3.04 ns. Neither was over its load limit, and repair_design counted both
# as slew violations and changed neither. buffer_slew_violators puts
# drv_load_cell beside the driver of every signal net that has a pin over
# its slew limit, driving all the net's loads.

set drv_pin_cell sg13g2_buf_4
set drv_load_cell sg13g2_buf_4
# The SRAM macros' input slew limit at the slow corner in the kit's Liberty
# (0.476 ns typical, 0.38 ns fast)
set drv_pin_limit 0.5952
set drv_pin_share 0.9

proc drv_insert {cell pins x y name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
}

proc buffer_macro_pin_slews {} {
  global drv_pin_cell drv_pin_limit drv_pin_share
  set block [ord::get_db_block]
  set threshold [expr {$drv_pin_share * $drv_pin_limit}]
  # Collect first, then change the netlist
  set plans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "eco_drv: no timer pin for $name"
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew eq "INF"} {
        error "eco_drv: no slew at $name"
      }
      if {$slew > $threshold} {
        lappend plans [list $name $slew]
      }
    }
  }
  set added 0
  foreach plan $plans {
    lassign $plan name slew
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    drv_insert $drv_pin_cell [get_pins $name] $x $y drv_pin_$added
    puts [format "eco_drv: pin %s at %.3f ns" $name $slew]
    incr added
  }
  puts [format "eco_drv: %d buffers (%s) beside macro input pins over %.3f ns of slew" $added $drv_pin_cell $threshold]
  return $added
}

proc buffer_load_violators {} {
  global drv_load_cell
  # The load check's violators, read from its report: the timer gives no
  # list of them to Tcl
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # A port
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    # Pads drive the board's load, which the pad limits do not cover
    if {[[[$iterm getInst] getMaster] isPad]} {
      continue
    }
    lappend drivers $iterm
  }
  set added 0
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    lassign [$inst getLocation] x y
    drv_insert $drv_load_cell $loads $x $y drv_load_$added
    puts "eco_drv: load of [$inst getName] ([[$inst getMaster] getName]), [llength $loads] pins, behind $drv_load_cell"
    incr added
  }
  puts "eco_drv: $added buffers ($drv_load_cell) behind cells over their load limit"
  return $added
}

proc buffer_slew_violators {} {
  global drv_load_cell
  # The slew check's violators, read from its report, as for the load check
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # A port
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    # Pads drive and take the board's edges, which the pad limits do not cover
    if {[[[$iterm getInst] getMaster] isPad]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      # Driven by a port: its input pad would be over its limit too
      puts "eco_drv: slew at $name on [$net getName], which no cell drives: left"
      continue
    }
    if {[[[$driver getInst] getMaster] isPad]} {
      continue
    }
    dict set drivers [$net getName] $driver
  }
  set added 0
  dict for {net_name driver} $drivers {
    set loads {}
    foreach load [[$driver getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    lassign [$driver getAvgXY] placed x y
    if {!$placed} {
      lassign [[$driver getInst] getLocation] x y
    }
    drv_insert $drv_load_cell $loads $x $y drv_slew_$::env(FLOW_ECO_NAME)_$added
    puts "eco_drv: slew on $net_name, driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]), [llength $loads] pins, behind $drv_load_cell"
    incr added
  }
  puts "eco_drv: $added buffers ($drv_load_cell) behind drivers of nets over their slew limit"
  return $added
}
