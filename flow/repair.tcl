# Colfax-L2C timing repair on the built trees

source flow/common.tcl
read_db $out/4_3_cts.odb
keep_repair_cells

# Move the port budgets onto the built trees
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_RC)
set_wire_rc -clock -layers $clock_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
source flow/tree_timing.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Buffer the clock nets that go round a macro (flow/detour.tcl)
source flow/detour.tcl
if {[detour_split CLOCK]} {
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Lift the clock-gated branches that the tree builder left early
source flow/balance.tcl
if {[balance_clock_tree placement 0]} {
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Repair setup, which binds at the slow corner
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement

# Take out the strings of single-fanout rebuffers that repair_timing leaves
# The list is checked first, since remove_buffers with no names strips every
# buffer, the clock trees too.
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
puts "repair: removing [llength $chained] chained rebuffers"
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

# Repair hold, which binds at the fast corner, with a small margin
estimate_parasitics -placement
source flow/hold_pins.tcl
if {[hold_macro_pins]} {
  detailed_placement
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Join the new buffers to the supplies and save
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $out/4_4_repair.odb
