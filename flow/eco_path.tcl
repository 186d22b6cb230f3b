# Colfax-L2C slow-driver plan for the last timing ECO round
#
# Not in the build: the layout of run closing-14 needs no such edit (its
# rounds meet setup by the fourth). The flow at commit c1e59cd runs this
# script as a planning step of the fifth and sixth ECO rounds ('make eco').
#
# The rounds repair setup by sizing alone (flow/eco.tcl). A failing path
# whose driver is already the largest of its kind keeps its miss: in run
# closing-13 the enable of the TX FIFO's entry 15 clock gate left a
# sg13g2_nor2_2 on 0.143 pF of routed wire to the first detour buffer round
# tag macro T0, at 0.92 ns of slew and 0.72 ns of delay, and rounds two to
# four read -0.481 to -0.489 ns there with nothing to size.
#
# This script reads the routed database in func mode at the slow corner and
# writes into the round's plan a buffer beside each standard-cell output on
# a path under the setup margin whose slew is over path_slew, driving all
# the loads of its net, so that the driver sees only the buffer's input.

source flow/settings.tcl
define_corners slow
foreach lib $::env(FLOW_LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(FLOW_ECO_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef [file rootname $::env(FLOW_ECO_SPEF)]_slow.spef
set_propagated_clock [all_clocks]

set setup_select 0.05
set path_slew 0.6
set path_cell sg13g2_buf_8

# Collect the slow drivers on the worst path to each endpoint under the margin
set drivers [dict create]
set ends [find_timing_paths -path_delay max -slack_max $setup_select -group_path_count 100000 -endpoint_path_count 1]
puts "eco_path: [llength $ends] endpoints under $setup_select ns of setup at the slow corner"
foreach end $ends {
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $path_slew} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [[[$iterm getInst] getMaster] isPad]} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set drivers [get_full_name $pin] [list $iterm $slew [sta::time_sta_ui [$end slack]]]
  }
}

# Write one buffer per driver into the plan
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set plan [open $::env(FLOW_ECO_PLAN) a]
puts $plan "# Slow-driver buffers, written by flow/eco_path.tcl"
set edits 0
dict for {name figures} $drivers {
  lassign $figures iterm slew slack
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
    }
  }
  lassign [$iterm getAvgXY] placed x y
  if {!$placed} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set buffer eco_path_$::env(FLOW_ECO_NAME)_$edits
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts $plan "insert_buffer -buffer_cell $path_cell -load_pins \[get_pins [list $loads]\] -location [list $location] -buffer_name $buffer -net_name ${buffer}_net"
  puts [format "eco_path: %s at %.3f ns of slew, path slack %.3f ns: %s beside it, %d loads" $name $slew $slack $path_cell [llength $loads]]
  incr edits
}
close $plan
puts "eco_path: $edits drivers get a buffer"
