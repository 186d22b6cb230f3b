# Colfax-L2C global routing

source flow/common.tcl

# Give the timer the macros' routing views under the kit's Liberty
# The routing views carry their own master names, so the run-time copies of
# the macros' Liberty name their cells after them.
foreach corner {slow fast} variable {FLOW_ROUTE_VIEW_LIBS_SLOW FLOW_ROUTE_VIEW_LIBS_FAST} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
# The first session balances the clock tree on a global route of its own
# and saves it; the second routes the balanced design and repairs it.
set balance_session [expr {[info exists ::env(FLOW_ROUTE_BALANCE)] && $::env(FLOW_ROUTE_BALANCE)}]
read_db $out/[expr {$balance_session ? "5_0_route_view" : "5_0_balance_view"}].odb
keep_repair_cells
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_RC)
set_wire_rc -clock -layers $clock_layers
set_propagated_clock [all_clocks]
source flow/tree_timing.tcl

# Route signals on Metal2 to Metal5, and clocks on the layers that the trees were built for
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $clock_layers 0]-[lindex $clock_layers end]

# Hold back capacity per layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Give Metal4 over each macro the share that its supply straps leave open
# On the kit's masters the router merges a macro's Metal4 obstructions into
# one box that also takes the gcells of its pin row, which left 18,507 units
# of Metal4 overflow there. The routing views leave Metal4 out, and this
# share holds it back over the macro itself. With 0.74 held back, the share
# that the supply straps take, the detailed router stalled at 9,336 markers,
# 6,455 of them Metal4 shorts, so signals go round the macros or over them
# on Metal5.
set macro_metal4_adjustment 1.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -layer Metal4 -adjustment $macro_metal4_adjustment
  }
}

# Give the long clock trunks wider wires at double spacing
# Clock routes that detour or share tracks with signals lose skew and slew
# between the tree's estimate and the extracted wires. With the wide rule on
# all 1,468 trunk nets, or on every clock net, global routing had not removed
# its overflow after 60 rounds, so it goes on the 65 trunks of 300 um and
# more, which carry the tree's longest wires.
set ndr_min_length 300.0
set ndr_width {}
set ndr_spacing {}
foreach layer $clock_layers {
  lappend ndr_width $layer *$clock_width_factor
  lappend ndr_spacing $layer *$clock_spacing_factor
}
if {[[ord::get_db_block] findNonDefaultRule clock_ndr] eq "NULL"} {
  create_ndr -name clock_ndr -width $ndr_width -spacing $ndr_spacing
}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set leaf 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {$leaf || ![llength $xs]} {
    continue
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$length >= $ndr_min_length} {
    assign_ndr -ndr clock_ndr -net [$net getName]
    incr trunks
  }
}
puts "route: $trunks clock trunks of $ndr_min_length um or more on clock_ndr (widths {$ndr_width}, spacings {$ndr_spacing})"

# Route
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out/congestion.rpt \
  -allow_congestion -verbose

# Judge timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Balance the core clock tree on the routes, in a session of its own
# The changed clock nets are timed on placement estimates while the tree is
# balanced. Repair in the same session stopped with EST-0104 (inconsistent
# parasitics state) once delay buffers had been taken out, so the balanced
# design is saved here and routed again from the start in the next session.
if {$balance_session} {
  source flow/balance.tcl
  if {[balance_clock_tree global_routing 1]} {
    detailed_placement
    check_placement -verbose
    global_connect
  }
  write_db $out/5_0_balance_view.odb
  exit
}

# Repair slew, load and fanout on the routes
# Each global_route call sets the router's allow-congestion flag afresh, so
# every incremental call here carries it, as the first route does; the
# repairs' and the antenna repair's own reroutes read it. Without it, pins
# on T1's upper edge reached from repair buffers beside T1, where the gcells
# below the edge have no vertical track, stopped repair_timing's reroute
# (trial detour-1) and repair_antennas' (run closing-3 at 88d2b55) with
# GRT-0232. The congestion reports show any overflow left for the detailed
# router. The repairs run outside the incremental windows, as before: with
# the windows opened ahead of them, hold repair set delay cells on paths
# that setup needs and legalization then moved 23,000 um of cells, and
# setup read -2.199 ns after repair (run closing-3 at 20dc3bd) against
# -0.124 ns.
repair_design
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair_design.rpt

# Repair setup, then hold, on the routes
# The timer sees the routes' own parasitics here, which run final-2 found
# 2.9 ns worse than the tree stage's placement estimate.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Delay on the macro input pins' own branches first (flow/hold_pins.tcl)
source flow/hold_pins.tcl
hold_macro_pins
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair_timing.rpt

# Set a diode beside each gate on the macros' input nets (flow/macro_diodes.tcl)
# The rows before the macros' pins open first: their placement blockages
# (flow/macros.py) are the ones that cover no macro.
source flow/macro_diodes.tcl
open_macro_fronts
global_route -start_incremental -allow_congestion
macro_diodes
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_diodes.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair antennas with diodes, with margin on the ratio
# OpenROAD's view of the macros carries no antenna areas, so their inputs
# are judged again on the kit's masters after detailed routing.
# Congestion is allowed in its reroutes, as in the repairs above.
repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
check_placement -verbose
global_connect
check_antennas -report_file $out/antenna_global.rpt

# Save the routes with the macros still on their routing views
# flow/route_restore.py swaps the kit's masters back outside the timer.
write_db $out/5_1_grt_view.odb
