# Colfax-L2C detailed routing of the timing ECO's changed nets
#
# The nets that flow/eco.tcl left without wires are routed on their new
# guides; the detailed router keeps the other nets' wires and repairs the
# markers that the new wires make. Antennas are judged again, as after the
# first detailed routing.

source flow/common.tcl
read_db $::env(FLOW_ECO_IN)
source $::env(FLOW_RC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
set_thread_count $route_threads
set report $out/route_drc_$::env(FLOW_ECO_NAME).rpt

# Route again every net that ties two pins of one macro together
# On a routed database the detailed router stopped with DRT-1231 (no access
# point) at the narrow data macros' A_BM pins, each pair of which one net
# ties together, although the ECO had not touched those nets. Without their
# wires, the router finds their access again.
set block [ord::get_db_block]
set tied 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set seen {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[dict exists $seen [$inst getName]]} {
        odb::dbWire_destroy [$net getWire]
        incr tied
        break
      }
      dict set seen [$inst getName] 1
    }
  }
}
puts "eco_route: $tied nets that tie two pins of one macro lose their wires"

# Route every wide-rule clock trunk afresh from its guides
# Routed in place, seven of them came out open in run column-east's ECO:
# the router took up parts of their wires and did not join them again.
set trunks 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunks
  }
}
puts "eco_route: $trunks wide-rule clock trunks lose their wires"

# Route; a pin left without an access point takes its net's wires off, then again
set attempts 0
while {[catch {detailed_route -droute_end_iter $route_iterations -output_drc $report -drc_report_iter_step 5 -verbose 1} message]} {
  flush stdout
  if {![string match *DRT-1231* $message] || [incr attempts] > 3 || ![info exists ::env(FLOW_STAGE_LOG)]} {
    error $message
  }
  set handle [open $::env(FLOW_STAGE_LOG)]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  set cleared 0
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco_route: attempt $attempts stopped at pins without access points; $cleared nets lose their wires"
  if {!$cleared} {
    error $message
  }
}

set rounds 0
while {[check_antennas -report_file $out/antenna_$::env(FLOW_ECO_NAME).rpt] && $rounds < $antenna_route_rounds} {
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  global_connect
  detailed_route -droute_end_iter $route_iterations -output_drc $report -verbose 1
  incr rounds
}
check_antennas -report_file $out/antenna_$::env(FLOW_ECO_NAME).rpt

set markers 0
if {[file exists $report]} {
  set handle [open $report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "eco_route: $markers markers left by the router, $rounds antenna rounds"
write_db $::env(FLOW_ECO_OUT)
