# Colfax-L2C detailed routing

source flow/common.tcl
read_db $out/5_1_grt.odb
source $::env(FLOW_RC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $clock_layers 0]-[lindex $clock_layers end]

# Route on the layers set above, on a fixed thread count so that runs repeat
set_thread_count $route_threads
detailed_route -droute_end_iter $route_iterations -output_drc $out/route_drc.rpt -verbose 1

# Repair the antennas left on the routed wires, the macros' inputs among them
# The routing views used in global routing carried no antenna areas, so the
# macros' inputs are first judged here.
set rounds 0
while {[check_antennas -report_file $out/antenna_route.rpt] && $rounds < $antenna_route_rounds} {
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  global_connect
  detailed_route -droute_end_iter $route_iterations -output_drc $out/route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $out/antenna_route.rpt

# Count the router's own markers
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set handle [open $out/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "detailed_route: $markers markers left by the router, $rounds antenna rounds"
write_db $out/5_2_route.odb
