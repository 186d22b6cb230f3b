# Colfax-L2C hold repair, one mode and corner a session

source flow/settings.tcl
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

# Read one corner only, so that the forwarded clock's latency is that corner's own
define_corners $corner
foreach lib [expr {$corner eq "slow" ? $::env(FLOW_LIBS_SLOW) : $::env(FLOW_LIBS_FAST)}] {
  read_liberty $lib
}
read_db $::env(FLOW_HOLD_IN)
# Keep the size-1 buffer out of the repair (flow/common.tcl)
set_dont_use $repair_dont_use
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(FLOW_RC)
set_wire_rc -clock -layers $clock_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair hold in this mode
# The shift mode's tester budgets (no minimum input delay) and the forwarded
# clock's own corner are seen only here.
source flow/hold_pins.tcl
if {[hold_macro_pins]} {
  detailed_placement
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Add delay cells before each output pad that misses hold
# The pad's rising edge into the board load is 0.6 ns slower than its falling
# edge, so a falling data edge beats the rising forwarded clock out of the
# chip. repair_timing can not help, since it buffers the net at the endpoint,
# which here is the pad's own net to the port and must stay untouched.
set ports [get_ports {tx_data[*] tx_valid rx_ready}]
report_checks -to $ports -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
set added 0
foreach round {1 2 3} {
  set short 0
  foreach port $ports {
    set end [lindex [find_timing_paths -to $port -path_delay min] 0]
    if {$end eq "" || [sta::time_sta_ui [$end slack]] >= $pad_hold_margin} {
      continue
    }
    foreach iterm [[[[ord::get_db_block] findBTerm [get_name $port]] getNet] getITerms] {
      if {[string match sg13g2_IOPadOut* [[[$iterm getInst] getMaster] getName]]} {
        set pad [$iterm getInst]
      }
    }
    set net [[$pad findITerm c2p] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    # Name the cell and net, since insert_buffer crashes when it makes up a name here
    set name hold_${mode}_${corner}_${round}_[string map {[ _ ] {}} [get_name $port]]

    # Stop at the cells that the pad's edge asymmetry calls for
    # A miss that more delay does not mend comes from the forwarded clock's
    # model, not from the board, and further cells only cost setup.
    set placed 0
    set driver_net $net
    while {1} {
      set driver ""
      foreach iterm [$driver_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ne $pad_hold_cell} {
        break
      }
      incr placed
      set driver_net [[$driver findITerm A] getNet]
    }
    if {$placed >= $pad_hold_cells_max} {
      puts "hold: [get_name $port] keeps its $placed delay cells and misses hold by [sta::time_sta_ui [$end slack]] ns"
      continue
    }
    insert_buffer -buffer_cell $pad_hold_cell -load_pins [get_pins "[$pad getName]/c2p"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    incr added
    incr short
  }
  puts "hold: round $round, $short outputs short of hold in $mode at the $corner corner"
  if {!$short} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "hold: $added delay cells added in $mode at the $corner corner"

# Report and save
global_connect
report_checks -to $ports -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
report_checks -to $ports -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(FLOW_HOLD_OUT)
