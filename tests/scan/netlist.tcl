# Netlist of a database for simulation

read_db $::env(NETLIST_DB)

# Leave out cells with no logic: fill, decap, pad ring fillers, corners and bond pads
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(sg13g2_fill_|sg13g2_decap_|sg13g2_Filler|sg13g2_Corner|bondpad_)} $name]} {
      lappend physical $name
    }
  }
}
puts "netlist: leaving out [llength $physical] physical-only cell types"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
