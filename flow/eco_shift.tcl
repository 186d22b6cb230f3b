# Colfax-L2C shift-mode hold plan for the timing ECO, one corner a session
#
# The ECO rounds repair in functional mode (flow/eco.tcl), and shift mode's
# hold is otherwise repaired only on placement estimates (flow/hold.tcl).
# The register tree's routed wires then came later than estimated: in run
# closing-11 the scan-in path from rx_data[5] to the head of its chain
# (u_registers.error_log[44]) read +0.032 ns after the hold stage, -0.269 ns
# on the global routes and -0.369 ns (slow) and -0.221 ns (fast) on the
# extracted wires, against a clock arrival of 3.57 ns (slow).
#
# This script reads the routed database in shift mode at one corner alone:
# - at the fast corner it writes the hold slack of each endpoint under the
#   margin that the functional repair keeps (flow/eco.tcl);
# - at the slow corner it reads those, adds its own, and writes the edits
#   that flow/eco.tcl makes before its repairs: a chain of delay cells in
#   front of each such scan-data pin (SCD), enough for twice that margin at
#   both corners, where the slow corner's setup can pay for it.
# Only scan-data pins are mended here, since only shift mode times them; a
# hold miss at any other endpoint is printed and left to the functional
# repair and to sign-off.

source flow/settings.tcl
set corner $::env(FLOW_CORNER)
define_corners $corner
foreach lib [expr {$corner eq "slow" ? $::env(FLOW_LIBS_SLOW) : $::env(FLOW_LIBS_FAST)}] {
  read_liberty $lib
}
read_db $::env(FLOW_ECO_DB)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_spef [file rootname $::env(FLOW_ECO_SPEF)]_$corner.spef
set_propagated_clock [all_clocks]

set figures $::env(FLOW_ECO_SHIFT)_fast.txt
set hold_select 0.05
set hold_target 0.10
set setup_target 0.50
set cells_max 8

# The delay cell, and its delay in ns at the fast and slow corners with a
# delay cell or a scan-data pin as its load, as run closing-11's extracted
# timing read it (five sg13g2_dlygate4sd3_1 in a chain: 0.231 to 0.249 ns
# fast, 0.534 to 0.573 ns slow): the least for hold, the most for setup
set hold_cell sg13g2_dlygate4sd3_1
set hold_cell_fast 0.22
set hold_cell_slow 0.52
set hold_cell_slow_max 0.60

# Endpoints under the selection margin, as {pin slack}
# With 0.10 ns, run closing-11's final database gave 401 endpoints at the fast
# corner, most at 0.050 to 0.10 ns from the hold stage's margin; with
# 0.05 ns, the one miss.
proc short_of_hold {} {
  global hold_select
  set found {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_select -group_path_count 100000 -endpoint_path_count 1] {
    set pin [[$end vertex] pin]
    lappend found [list [get_full_name $pin] [sta::time_sta_ui [$end slack]]]
  }
  return $found
}

set own [short_of_hold]
puts "eco_shift: [llength $own] endpoints under $hold_select ns of hold in shift mode at the $corner corner"
foreach item $own {
  puts [format "eco_shift:   %s %.3f ns" {*}$item]
}

if {$corner eq "fast"} {
  set handle [open $figures w]
  foreach item $own {
    puts $handle [list {*}$item]
  }
  close $handle
  exit 0
}

# Slow corner: each endpoint short at either corner
set handle [open $figures r]
set fast_figures [split [string trim [read $handle]] "\n"]
close $handle
set short [dict create]
foreach line $fast_figures {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "eco_shift: unreadable line in $figures: $line"
  }
  dict set short [lindex $line 0] fast [lindex $line 1]
}
foreach item $own {
  dict set short [lindex $item 0] slow [lindex $item 1]
}

set plan [open $::env(FLOW_ECO_PLAN) a]
puts $plan "# Shift-mode hold edits, written by flow/eco_shift.tcl"
set edits 0
set left 0
dict for {name slacks} $short {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [[[sta::sta_to_db_pin $pin] getMTerm] getName] ne "SCD"} {
    puts "eco_shift: $name is not a scan-data pin and keeps its hold miss"
    incr left
    continue
  }
  # A corner at or over the target asks for nothing
  set count 0
  foreach {corner_name per_cell} [list fast $hold_cell_fast slow $hold_cell_slow] {
    if {[dict exists $slacks $corner_name]} {
      set need [expr {int(ceil(($hold_target - [dict get $slacks $corner_name]) / $per_cell))}]
      set count [expr {max($count, $need)}]
    }
  }
  set end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$end eq ""} {
    error "eco_shift: no setup path to $name"
  }
  set setup [sta::time_sta_ui [$end slack]]
  if {$count > $cells_max || $setup - $count * $hold_cell_slow_max < $setup_target} {
    puts [format "eco_shift: %s needs %d delay cells, with %.3f ns of setup (slow): none added" $name $count $setup]
    incr left
    continue
  }
  puts $plan [list eco_hold_delay $name $hold_cell $count]
  puts [format "eco_shift: %s hold %s, setup %.3f ns (slow): %d x %s before it" $name $slacks $setup $count $hold_cell]
  incr edits
}
close $plan
puts "eco_shift: $edits scan-data pins get delay cells, $left endpoints left as they are"
