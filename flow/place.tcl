# Colfax-L2C placement

source flow/common.tcl
read_db $out/floorplan.odb
keep_repair_cells
read_sdc constraints/func.sdc
source $::env(FLOW_RC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Free the test controls that the mode files hold
# Held, they leave the nets behind them constant, and repair_design then
# leaves their slews alone (scan enable reaches every clock gate and, once
# stitched, every flop). Freed, one pass repairs the nets of every mode.
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]

# Keep the pad ring as it is
# The nets between ports, bond pads and pad cells carry the board load and
# must not be buffered.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Spread the cells
if {$place_timing_driven} {
  global_placement -density $place_density -skip_io -timing_driven
} else {
  global_placement -density $place_density -skip_io
}

# Move each macro's output registers into the band before its pins
# The placer pulls the registers of the lowest tag copy up to the voters of
# the other two copies, across the macro and away from its pins.
set moved 0
foreach region [[ord::get_db_block] getRegions] {
  set band [lindex [$region getBoundaries] 0]
  foreach inst [$region getRegionInsts] {
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$band xMin]), [$band xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$band yMin]), [$band yMax] - [[$inst getMaster] getHeight])}]
    if {[list $x $y] ne [$inst getLocation]} {
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "place: moved $moved output registers into the bands before their macros' pins"

# Give each constant input a tie cell of its own, beside it
# Synthesis leaves one tie cell of each kind, with thousands of loads that
# repair_design does not buffer.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

# Buffer the loads that lie across a macro from their drivers (flow/detour.tcl)
source flow/detour.tcl
detour_split
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Buffer long and heavily loaded nets
# The tighter slew limit makes repair_design buffer long nets that the
# Liberty's 2.5 ns limit would pass, since those are what make setup fail.
set_max_transition $place_max_slew [current_design]
repair_design -max_wire_length $place_max_wire_length
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Repair setup at the slow corner, with clocks still ideal
set_forwarded_clock_latency slow
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement

# Take out the strings of single-fanout rebuffers that repair_timing leaves
# It strings dozens of them on a path that it then cannot close. The list is
# checked first, since remove_buffers with no names strips every buffer.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
    lappend chained [$inst getName]
  }
}
puts "place: removing [llength $chained] chained rebuffers"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
  detailed_placement
}

# Buffer again the detours whose buffers the repair took out
if {[detour_split]} {
  detailed_placement
}
check_placement -verbose

# Join the new buffers to the supplies and save the placed database
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
write_db $out/placed.odb
