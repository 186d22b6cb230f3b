# Colfax-L2C global routing

source flow/common.tcl
read_db $out/5_0_route_view.odb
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
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -layer Metal4 -adjustment $macro_metal4_adjustment
  }
}

# Route
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out/congestion.rpt \
  -allow_congestion -verbose

# Repair antennas with diodes, with margin on the ratio
# The macros' routing views carry no antenna areas, so their inputs are
# judged again on the kit's masters after detailed routing.
repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $out/antenna_global.rpt

# Save the routes with the macros still on their routing views
# Swapping a master back here stops the timer, which holds no Liberty view
# for the routing view, so flow/route_restore.py swaps them outside it.
write_db $out/5_1_grt_view.odb
