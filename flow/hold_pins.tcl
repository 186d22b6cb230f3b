# Colfax-L2C: hold delay at the macros' input pins
#
# Sourced by flow/route.tcl ahead of its hold repair. The SRAM macros hold
# their inputs 0.454 ns after the clock at the fast corner, so every path
# from a register into a macro needs about half a nanosecond of delay there.
# repair_timing -hold set that delay where it found room, often right after
# the launching register, on the branch that the register's setup paths
# share: in run closing-3 two delay cells after a P0 register (0.74 and
# 0.83 ns at the slow corner) stood on its path to the arbiter's next P0
# value, which then missed setup by 1.3 ns.
#
# hold_macro_pins puts the delay on the macro pin's own branch instead: for
# each macro input pin whose hold slack is under hold_margin, up to
# hold_pin_cells delay cells go ahead of that pin alone, beside it, as many
# as cover the shortfall at hold_pin_cell_delay ns each and as the pin's
# setup slack allows at hold_pin_cell_setup ns each. repair_timing -hold
# then mends what is left.

set hold_pin_cell sg13g2_dlygate4sd3_1
set hold_pin_cells 3
# Delay of one cell at the fast corner, and at the slow corner, with margin
set hold_pin_cell_delay 0.25
set hold_pin_cell_setup 0.85

proc hold_macro_pins {} {
  global hold_margin hold_pin_cell hold_pin_cells hold_pin_cell_delay hold_pin_cell_setup setup_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set pins 0
  set short 0
  # Collect the pins and slacks first: the timer's path objects do not
  # outlive a change to the netlist
  set plans {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $hold_margin] {
    set pin [$end pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend plans [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [sta::time_sta_ui [$end slack]]]
  }
  foreach plan $plans {
    lassign $plan name hold
    set setup_end [lindex [find_timing_paths -to [get_pins $name] -path_delay max] 0]
    set setup [expr {$setup_end eq "" ? 1e3 : [sta::time_sta_ui [$setup_end slack]]}]
    set need [expr {int(ceil(($hold_margin - $hold) / $hold_pin_cell_delay))}]
    set room [expr {int(floor(($setup - $setup_margin) / $hold_pin_cell_setup))}]
    set cells [expr {min($need, $room, $hold_pin_cells)}]
    if {$cells < $need} {
      incr short
    }
    if {$cells < 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -buffer_cell $hold_pin_cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_pin_$added -net_name hold_pin_${added}_net
      incr added
    }
    incr pins
  }
  puts "hold_pins: $added delay cells ($hold_pin_cell) ahead of $pins macro input pins under $hold_margin ns of hold;\
    $short pins with less room or more need than the cells cover"
  return $added
}
