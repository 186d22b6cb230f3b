# Colfax-L2C clock trees

source flow/common.tcl
read_db $out/4_2_stitch.odb
keep_repair_cells
read_sdc constraints/func.sdc
source $::env(FLOW_RC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Free the test controls, as in placement, so that shift paths get repaired too
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]

# Buffer the scan enable and the chain ends
set_max_transition $place_max_slew [current_design]
estimate_parasitics -placement
repair_design -max_wire_length $place_max_wire_length
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Define the clocks on the pad cells' outputs for the tree builder
# The clock ports' own nets run between bond pad and pad cell and must not be
# buffered. The forwarded clock is data here and is left out.
delete_generated_clock [get_clocks tx_clk]
foreach {name port} {core_clk clk link_clk rx_clk spi_clk spi_sclk} {
  set period [get_property [get_clocks $name] period]
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
      set pad [[$iterm getInst] getName]
    }
  }
  create_clock -name $name -period $period [get_pins "$pad/p2c"]
  puts "cts: $name built from $pad/p2c"
}

# Give each clock inverter a clock of its own, so that a tree is built behind it
# The tree builder stops at the inverter that makes the link clock's falling
# edge, which would leave the DDR cells' falling-edge flops on one long net.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $cts_inverter]
      set source [lindex [get_property [get_pins "[$inst getName]/A"] clocks] 0]
      set period [get_property $source period]
      create_clock -name [get_name $source]_inverted -period $period -waveform [list [expr {$period / 2}] $period] \
        [get_pins "[$inst getName]/Y"]
      puts "cts: [get_name $source]_inverted built from [$inst getName]/Y"
      break
    }
  }
}

# Estimate clock wires on the layers that they will be routed on
# The platform's clock wire resistance is near Metal2's, four times that of
# Metal4 and Metal5, and trees built on it came out 1.1 ns apart.
set_wire_rc -clock -layers $clock_layers

# Take the forwarded clock's pad off its gate while the trees are built
# The tree builder's latency balancing walks the gated clock into the pad
# cell, which has no output pin, and crashes there (a segmentation fault in
# cts::LatencyBalancer::buildGraph). The pad joins the gate again below.
set forward_pad ""
foreach iterm [[[[ord::get_db_block] findBTerm tx_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPadOut* [[[$iterm getInst] getMaster] getName]]} {
    set forward_pad [[$iterm getInst] findITerm c2p]
  }
}
if {$forward_pad eq ""} {
  puts "cts: no output pad cell on tx_clk"
  exit 1
}
set forward_net [$forward_pad getNet]
$forward_pad disconnect
puts "cts: [[$forward_pad getInst] getName]/c2p taken off [$forward_net getName] for the tree builder"

# Build the trees
# The Liberty's fanout limit of 8 holds on clock nets too, so the leaf
# clusters take 8 sinks at most and buffers are set along long branches.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_levels $cts_cluster_levels \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none

# Join the input of every inverter that the tree builder cloned
# With a clock defined on the falling-edge inverter's output, the builder
# splits that inverter's sinks onto a clone and leaves the clone's input
# open, which unclocks half of the transmit DDR cells. The clone takes the
# original's input net.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$original eq "NULL" || [[$original findITerm $pin] getNet] eq "NULL"} {
      puts "cts: no net for the open pin $pin of the clone [$inst getName]"
      exit 1
    }
    $iterm connect [[$original findITerm $pin] getNet]
    puts "cts: joined [$inst getName]/$pin to [[[$original findITerm $pin] getNet] getName]"
  }
}

# Join the forwarded clock's pad to its gate again
$forward_pad connect $forward_net
puts "cts: [[$forward_pad getInst] getName]/c2p joined to [$forward_net getName] again"

# Clock the transmit DDR cells' falling-edge flops from the forwarded clock's leaf
# The tree builder feeds their inverter from a leaf by the rx_clk pad, 2 mm
# away, so that the falling-edge data left 1.9 ns later than the tx_clk
# edge beside it at the slow corner and missed the host's setup by 1.27 ns
# (placement parasitics, run final-2). On the leaf that clocks the gate of
# tx_clk, data and clock share the tree down to that leaf.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set forward_gate [driver_of $forward_net]
set forward_leaf [[$forward_gate findITerm CLK] getNet]
set ddr_inverters {}
foreach inst [$block getInsts] {
  if {![string match *u_link_tx.gen_data*u_ddr.fall* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  while {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || ![string match sg13g2_inv* [[$driver getMaster] getName]]} {
    puts "cts: no clock inverter ahead of [$inst getName]"
    exit 1
  }
  if {[lsearch -exact $ddr_inverters $driver] < 0} {
    lappend ddr_inverters $driver
  }
}
if {![llength $ddr_inverters]} {
  puts "cts: no falling-edge flops of the transmit DDR cells found"
  exit 1
}
foreach inverter $ddr_inverters {
  set input [$inverter findITerm A]
  set old_net [[$input getNet] getName]
  $input disconnect
  $input connect $forward_leaf
  puts "cts: [$inverter getName]/A moved from $old_net to [$forward_leaf getName], which clocks [$forward_gate getName]"
}

# Split each such inverter's flops into groups of eight, the Liberty's fanout
# limit, by their place along the pad side, each group on an inverter of its own
set split 0
foreach inverter $ddr_inverters {
  set net [[$inverter findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $y $x $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    if {$first == 0} {
      # The first group stays on the inverter itself
      set driver $inverter
    } else {
      set name ddr_fall_inverter_$split
      set group_net [odb::dbNet_create $block ${name}_net]
      $group_net setSigType CLOCK
      set driver [odb::dbInst_create $block [$inverter getMaster] $name]
      [$driver findITerm A] connect $forward_leaf
      [$driver findITerm Y] connect $group_net
      incr split
    }
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load y x iterm
      if {$driver ne $inverter} {
        $iterm disconnect
        $iterm connect $group_net
      }
      incr sum_x $x
      incr sum_y $y
    }
    # Set the inverter amid its flops, for the next legalization
    $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $driver setPlacementStatus PLACED
    puts "cts: [$driver getName] clocks [llength $group] of the flops of [$inverter getName]"
  }
}

# Clock the transmit DDR cells' rising-edge flops from the forwarded clock's leaf too
# Each half of a DDR cell then shares the tree with the gate that forwards
# tx_clk down to that leaf, so that the output window holds at both corners
# whatever the skew between the link tree's leaves along the east side. In
# run final-2 the rising-edge flops hung on four other leaves and 12 of 19
# outputs missed hold by up to 0.15 ns at the fast corner.
set rising_ddr {}
foreach inst [$block getInsts] {
  if {[string match *u_link_tx.gen_data*u_ddr.rise* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend rising_ddr [list $y $x [$inst findITerm CLK]]
  }
}
if {[llength $rising_ddr] != 16} {
  puts "cts: found [llength $rising_ddr] rising-edge flops of the transmit DDR cells, expected 16"
  exit 1
}
set rising_ddr [lsort -integer -index 0 $rising_ddr]
set old_leaves {}
for {set first 0} {$first < [llength $rising_ddr]} {incr first $cts_cluster_size} {
  set name ddr_rise_buffer_[expr {$first / $cts_cluster_size}]
  set group_net [odb::dbNet_create $block ${name}_net]
  $group_net setSigType CLOCK
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  [$driver findITerm A] connect $forward_leaf
  [$driver findITerm X] connect $group_net
  set group [lrange $rising_ddr $first [expr {$first + $cts_cluster_size - 1}]]
  set sum_x 0
  set sum_y 0
  foreach load $group {
    lassign $load y x clock_pin
    set old_driver [driver_of [$clock_pin getNet]]
    if {$old_driver ne "" && [lsearch -exact $old_leaves $old_driver] < 0} {
      lappend old_leaves $old_driver
    }
    $clock_pin disconnect
    $clock_pin connect $group_net
    incr sum_x $x
    incr sum_y $y
  }
  $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $driver setPlacementStatus PLACED
  puts "cts: $name clocks [llength $group] rising-edge DDR flops from [$forward_leaf getName]"
}

# Clock the receive falling-edge capture flops beside their rising-edge twins
# The tree builder gives the falling-edge flops a tree of their own behind
# the clock inverter, which clocked them 1.7 ns after the other link port
# registers in run final-2. Each low_capture flop now takes an inverter fed
# from the branch that clocks the flit_high flop beside it, so that both
# edges of one bit share the tree down to that branch.
proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set rising_flops {}
set falling_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *u_link_rx.flit_high* [$inst getName]]} {
    lappend rising_flops $inst
  } elseif {[string match *u_link_rx.low_capture* [$inst getName]]} {
    lappend falling_flops $inst
  }
}
if {[llength $rising_flops] != 16 || [llength $falling_flops] != 16} {
  puts "cts: found [llength $rising_flops] flit_high and [llength $falling_flops] low_capture flops, expected 16 each"
  exit 1
}

# Find the branch of each falling-edge flop's nearest twin
# A leaf net that is full takes the inverter one level up, beside its own
# leaf buffer, to keep the fanout limit of eight.
set old_drivers {}
array unset groups
foreach flop $falling_flops {
  lassign [$flop getLocation] x y
  set nearest ""
  foreach twin $rising_flops {
    lassign [$twin getLocation] twin_x twin_y
    set distance [expr {abs($twin_x - $x) + abs($twin_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $twin
      set best $distance
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set clock_pin [$flop findITerm CLK]
  set old_driver [driver_of [$clock_pin getNet]]
  if {[lsearch -exact $old_drivers $old_driver] < 0} {
    lappend old_drivers $old_driver
  }
  lappend groups([$leaf getName]) $clock_pin
}
set capture_inverters 0
foreach leaf_name [lsort [array names groups]] {
  set leaf [$block findNet $leaf_name]
  set feed $leaf
  if {[clock_sinks $leaf] >= $cts_cluster_size} {
    set feed [[[driver_of $leaf] findITerm A] getNet]
  }
  if {[clock_sinks $feed] >= $cts_cluster_size} {
    puts "cts: no room for a capture inverter on $leaf_name or the net above it"
    exit 1
  }
  set pins $groups($leaf_name)
  for {set first 0} {$first < [llength $pins]} {incr first $cts_cluster_size} {
    set name rx_fall_inverter_$capture_inverters
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $cts_inverter] $name]
    [$inverter findITerm A] connect $feed
    [$inverter findITerm Y] connect $group_net
    set sum_x 0
    set sum_y 0
    set group [lrange $pins $first [expr {$first + $cts_cluster_size - 1}]]
    foreach clock_pin $group {
      $clock_pin disconnect
      $clock_pin connect $group_net
      lassign [[$clock_pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inverter setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inverter setPlacementStatus PLACED
    puts "cts: $name clocks [llength $group] low_capture flops from [$feed getName]"
    incr capture_inverters
  }
}

# Remove the clock buffers that are left without sinks
set removed 0
set queue [concat $old_drivers $old_leaves]
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set output [$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
  set net [$output getNet]
  if {$net ne "NULL" && [clock_sinks $net]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
  set upstream [driver_of $input_net]
  if {$upstream ne "" && [regexp {^sg13g2_(buf|inv)_} [[$upstream getMaster] getName]] && ![clock_sinks $input_net] \
      && [lsearch -exact $queue $upstream] < 0} {
    lappend queue $upstream
  }
}
puts "cts: removed $removed clock buffers and inverters left without sinks"

# Give each falling-edge capture flop a data branch of its own
# The rx_clk pad's falling edge is 0.93 ns slower than its rising edge at
# the fast corner, so low_capture needs about 1 ns more hold delay than its
# flit_high twin. On a shared net, hold repair put the whole delay ahead of
# both, and flit_high then missed setup by 0.95 ns at the slow corner.
set branches 0
foreach flop $falling_flops {
  set data_pin [$flop findITerm D]
  set data_net [$data_pin getNet]
  set name rx_fall_data_$branches
  set branch_net [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $data_net
  [$buffer findITerm X] connect $branch_net
  $data_pin disconnect
  $data_pin connect $branch_net
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr branches
}
puts "cts: $branches low_capture flops on data branches of their own"

repair_clock_nets
detailed_placement
global_connect

# Stop on any cell input left open
set open_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_inputs]} {
  puts "cts: [llength $open_inputs] cell inputs left open, such as [lindex $open_inputs 0]"
  exit 1
}

write_db $out/4_3_cts.odb
