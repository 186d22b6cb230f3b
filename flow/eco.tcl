# Colfax-L2C timing ECO on the routed, extracted database
#
# Repairs slew, load, setup and hold on the detailed routes' extracted wires
# at the slow and fast corners, legalizes the new and resized cells, and
# routes the changed nets globally. The nets whose pins changed or moved lose
# their detailed wires here; flow/eco_route.tcl routes them again.
# Run column-east read -0.69 ns of setup on its extracted wires after repair
# at global routing had read -0.04 ns: 1,000 um nets driven by the buf_1
# fanout buffers of placement-stage repair, which only the routed wires show.

source flow/common.tcl
foreach corner {slow fast} variable {FLOW_ROUTE_VIEW_LIBS_SLOW FLOW_ROUTE_VIEW_LIBS_FAST} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_ECO_IN)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_RC)
set_wire_rc -clock -layers $clock_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
set_propagated_clock [all_clocks]
source flow/tree_timing.tcl

# The routed wires at each corner's capacitance (flow/extract.tcl)
set spef [file rootname $::env(FLOW_ECO_SPEF)]
read_spef -corner slow ${spef}_slow.spef
read_spef -corner fast ${spef}_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Keep the library's don't-use cells and the size-1 buffer out of the repairs
# (flow/common.tcl)
set_dont_use [concat $dont_use $repair_dont_use]

# Margins over the extracted wires
# Run closing-7's rounds ended their sessions at +0.024, +0.042 and +0.054 ns
# with a setup margin of 0.05 ns, and their extracted wires then read
# -0.121, -0.000 and -0.013 ns; run closing-8's, with a 0.15 ns margin, lost
# 0.30 to 0.45 ns. Both repaired with pin swaps and buffering, which the
# session cannot time on the extracted wires (see the setup repair below).
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Record every cell's master and place and every signal net's pins
proc eco_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [eco_snapshot] cells_before nets_before

# The global router follows the netlist's changes from here; the guides of
# the nets that keep their pins stay as detailed routing left them.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Hold back Metal4 over the macros whole, as flow/route.tcl does
# Without it the changed nets were routed over the tag macros on Metal4, and
# the detailed router stalled at about 1,300 shorts with their supply straps.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -layer Metal4 -adjustment 1.0
  }
}
global_route -start_incremental -allow_congestion

# Clock-pin slew edits planned at the typical corner (flow/eco_clock.tcl)
# Pins are looked up one at a time, since get_pins matches no escaped name in a list
proc eco_clock_buffer {name pins x y} {
  set loads {}
  foreach pin $pins {
    set found [get_pins -quiet $pin]
    if {$found eq ""} {
      error "eco: no pin $pin for $name"
    }
    lappend loads $found
  }
  insert_buffer -buffer_cell $::eco_clock_buffer_cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net

  # Find the new net from a load, since insert_buffer appends a number to the names
  set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {![string match ${name}* $driver]} {
    error "eco: $name was not inserted ([lindex $pins 0] is driven by $driver)"
  }
  $net setSigType CLOCK
}
set eco_clock_buffer_cell sg13g2_buf_16

# Output-pad edits planned one corner a session (flow/eco_pads.tcl)
proc eco_pad_delay {port pad cell} {
  set net [[[[ord::get_db_block] findInst $pad] findITerm c2p] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name eco_pad_[string map {[ _ ] {}} $port]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pad/c2p] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
}
# Shift-mode hold edits planned one corner a session (flow/eco_shift.tcl):
# count delay cells in a chain in front of a scan-data pin, each inserted
# between the last and the pin, beside the pin
proc eco_hold_delay {pin cell count} {
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    error "eco: no pin $pin for a hold delay"
  }
  set iterm [sta::sta_to_db_pin $found]
  lassign [$iterm getAvgXY] placed x y
  if {!$placed} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set k 0} {$k < $count} {incr k} {
    set name eco_shift_$::env(FLOW_ECO_NAME)_[incr ::eco_hold_cells]
    insert_buffer -buffer_cell $cell -load_pins $found \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  }
}
set eco_hold_cells 0
source $::env(FLOW_ECO_PLAN)
puts "eco: $eco_hold_cells delay cells before scan-data pins for shift-mode hold"

# Balance the core clock tree on the extracted wires (flow/balance.tcl)
# The route stage balances the tree on a global route of its own, which run
# closing-14 read at 3.459 to 3.869 ns at the slow corner; its extraction
# after detailed routing read 3.266 to 4.008 ns, 0.743 ns against the
# specification's 0.6 ns. Each round therefore lifts the early subtrees and
# takes out delay buffers ahead of the late ones on its own extraction. The
# timer keeps the extracted wires, and times a new buffer's net without wire.
source flow/balance.tcl
proc balance_update {parasitics} {
  sta::worst_slack_cmd max
}
balance_clock_tree extracted 1

# Repair on the routes
repair_design
# Slew and load that only the routed wires show (flow/eco_drv.tcl)
source flow/eco_drv.tcl
buffer_macro_pin_slews
buffer_load_violators
buffer_slew_violators
# Repair setup by sizing alone, timed on the extracted wires
# A resized cell keeps its nets' extracted wires in the timer, so the
# session times the change as routing will give it. The other moves do not:
# a pin swap leaves each net's extracted network on the pin that it no
# longer drives, and a new buffer's nets have no wires at all. With those
# moves, run closing-9's fourth round changed only 14 pin swaps, read
# +0.029 ns in its session and -0.117 ns on its extraction, as before it.
# On a routed database repair_timing would also set the parasitics source to
# detailed routing, under which every touched net is timed on its global
# route instead (optimistic against the extraction, and stopped by RSZ-0074
# wherever a net's guides reach only some of its pins). The routed state is
# therefore reported as false to repair_timing, which then keeps the
# extracted wires on every net.
# Trial p1 (runs/closing-10.rst) on run closing-10's global-route database,
# with the global route's own parasitics written as SPEF at 1.5 times their
# capacitance: sizing alone took -1.977 ns to -0.121 ns, 458 cells, and no
# net kept its pins yet changed its wires in the timer.
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
rename design_is_routed {}
rename eco_design_is_routed design_is_routed

# Set the new cells that drive only macro pins in the free rows before them,
# and give the gates on the nets into the macros their diodes
# (flow/macro_diodes.tcl). A gate that a new buffer now drives takes its own
# diode onto the buffer's net. macro_diodes fixes a new macro pin's diode on
# sites free of other fixed diodes, for the legalizer to move the cells
# there. Here the old cells are locked below, so the new diodes are left
# free instead, since fixed ones would overlap them.
source flow/macro_diodes.tcl
# New diodes are numbered on from the highest in the database: a diode that
# this round removes must not lend its name to a new one, which the round's
# snapshot would then take for an old cell and lock where it was created.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> number] && $number > $macro_diode_count} {
    set macro_diode_count $number
  }
}
set fronts [move_to_macro_fronts $cells_before]
set front_places [lmap inst $fronts {$inst getLocation}]
if {[macro_diodes]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells_before [$inst getName]] && [[$inst getMaster] getName] eq $diode_cell} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Legalize only the new and resized cells
# With every cell free, legalizing 168 resized and 204 new cells moved 1,252
# others, and the detailed router then stalled at about 920 markers on the
# 2,933 nets rerouted round them.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] && \
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_macro_fronts $fronts $front_places

# Take the detailed wires off every net whose pins changed or moved
lassign [eco_snapshot] cells_after nets_after
set moved {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    dict set moved $name 1
  }
}
set changed 0
set narrowed 0
set block [ord::get_db_block]
dict for {name pins} $nets_after {
  set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$redo} {
    foreach pin $pins {
      set slash [string last / $pin]
      if {$slash > 0 && [dict exists $moved [string range $pin 0 [expr {$slash - 1}]]]} {
        set redo 1
        break
      }
    }
  }
  if {$redo} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # Route a changed clock trunk at the normal width
    # Incremental global routing stopped with GRT-0183 (heap underflow) on a
    # trunk that kept its wide rule after a buffer was set among its sinks.
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr narrowed
    }
    incr changed
  }
}
set added [llength [lmap name [dict keys $cells_after] {expr {[dict exists $cells_before $name] ? [continue] : $name}}]]
set removed [llength [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]]
puts "eco: $added cells added, $removed removed, [expr {[dict size $moved] - $added}] resized or moved, $changed nets to route again"
puts "eco: $narrowed changed clock trunks routed without the wide rule"

global_route -end_incremental -congestion_report_file $out/congestion_$::env(FLOW_ECO_NAME).rpt
global_connect
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(FLOW_ECO_OUT)
