# Colfax-L2C hand-off views

set out $::env(FLOW_OUT)
set views $out/views
set top colfax_l2c
set corner $::env(FLOW_VIEWS_CORNER)

# Write the netlists and the abstract, which need no timing views
# The abstract comes last, since make takes it as the mark of the session.
if {$corner eq "none"} {
  read_db $out/final.odb
  write_verilog -include_pwr_gnd $views/${top}_pg.v
  puts "views: wrote $views/${top}_pg.v"

  # Leave out cells with no logic: fill, pad ring fillers, corners and bond pads
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(sg13g2_fill_|sg13g2_decap_|sg13g2_Filler|sg13g2_Corner|bondpad_)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$top.v
  puts "views: wrote $views/$top.v without [llength $physical] physical-only cell types"

  write_abstract_lef $views/$top.lef
  puts "views: wrote $views/$top.lef"
  exit
}

# Read the views of one corner alone
# With the slow corner loaded as well, the fast model came out with the slow
# operating conditions and clock-to-output delays far above the fast ones
# (tx_clk 5.50 ns against 2.86 ns).
define_corners $corner
foreach lib $::env(FLOW_VIEWS_LIBS) {
  read_liberty $lib
}
read_db $out/final.odb

# Extract the wires with the corner's own rules
source $::env(FLOW_RC)
extract_parasitics -ext_model_file $::env(FLOW_VIEWS_RULES)
# Scale the capacitance as the flow's extraction does (flow/extract.tcl)
# At the nominal capacitance, the slow model of run closing-7 read +0.395 ns
# of setup where sign-off read -0.013 ns.
set scale $::env(FLOW_VIEWS_CAP_SCALE)
if {$scale != 1.0} {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
}
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef
puts "views: wrote $views/${top}_$corner.spef from $::env(FLOW_VIEWS_RULES) at $scale times its capacitance"

# Model the functional mode on the built clock trees
read_sdc $views/${top}_func.sdc
set_propagated_clock [all_clocks]
puts [format "views: %s corner worst setup slack %.3f ns, hold %.3f ns" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Take tx_clk as an output timed from rx_clk
# With the generated clock in place, the model gives tx_clk arcs from
# itself, which no timer outside the chip can use.
delete_generated_clock [get_clocks tx_clk]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
puts "views: wrote $views/${top}_$corner.lib"
