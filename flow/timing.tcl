# Colfax-L2C timing of one mode and corner after the clock tree

source flow/settings.tcl
set out $::env(FLOW_OUT)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_TIMING_STAGE)

# Read one corner only, as sign-off does
# With both corners in one session the forwarded clock's latency mixes them.
define_corners $corner
set libraries [expr {$corner eq "slow" ? $::env(FLOW_LIBS_SLOW) : $::env(FLOW_LIBS_FAST)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $out/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(FLOW_RC)
set_wire_rc -clock -layers $clock_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Propagate the clocks before the wires are estimated
# estimate_parasitics leaves out the nets of ideal clocks, and with the
# clocks propagated only afterwards the placement estimate timed the tree
# without its wires: 2.08 ns against 3.43 ns at p0_codeword[34] after
# repair (slow corner), and a tree-stage skew of 0.731 ns against 0.632 ns
# on the same database. The routes' estimate and extracted wires include
# the clock nets either way.
set_propagated_clock [all_clocks]

# Take extracted parasitics after routing, else the global route's or the placement's estimate
set parasitics $::env(FLOW_PARASITICS)
if {$parasitics eq "extracted"} {
  # This corner's copy of the extraction (flow/extract.tcl)
  read_spef $out/${stage}_$corner.spef
} elseif {$parasitics eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Report setup, hold and design rules
set name ${stage}_${mode}_${corner}
set report $out/sta_$name.txt
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew net} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew net} -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]

# Write the figures
set handle [open $out/sta_$name.json w]
puts $handle [format {{"stage": "%s", "mode": "%s", "corner": "%s", "parasitics": "%s", "setup_ns": %.3f, "tns_ns": %.3f, "hold_ns": %.3f, "hold_tns_ns": %.3f, "slew_violations": %d, "capacitance_violations": %d, "fanout_violations": %d}} \
  $stage $mode $corner $parasitics $setup $tns $hold $hold_tns $slews $caps $fanouts]
close $handle
puts [format "timing: %s %s %s (%s parasitics): setup %.3f ns, total %.3f ns, hold %.3f ns, total %.3f ns" \
  $stage $mode $corner $parasitics $setup $tns $hold $hold_tns]
puts "timing: $slews slew, $caps capacitance and $fanouts fanout violations"
