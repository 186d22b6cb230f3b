# Colfax-L2C clock-pin slew plan for the timing ECO, at the typical corner
#
# Sign-off holds every register and macro clock pin to 150 ps of slew at the
# typical corner. This session reads the routed database and its nominal
# extraction at that corner alone, finds the clock nets with a sink over the
# target, and writes the edits that flow/eco.tcl makes before its repairs:
# - a clock driver smaller than the largest of its kind is resized to it;
# - otherwise the sinks over the target are grouped by place, and each group
#   that lies far from the driver gets a buffer of its own at its centre.
# Run column-east had 48 pins over the limit (294 ps worst), on nets whose
# driver stood 370 to 1,300 um from some of its sinks and on the transmit
# DDR registers' rising-edge buffer, a buf_4 spread over 950 um of the east
# edge.

source flow/settings.tcl
define_corners typ
foreach lib $::env(FLOW_LIBS_TYPICAL) {
  read_liberty $lib
}
read_db $::env(FLOW_ECO_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(FLOW_ECO_SPEF)
set_propagated_clock [all_clocks]

# Target below the limit, since the edited nets are routed afresh
set clock_slew_limit 0.150
set clock_slew_target 0.130
# Sinks within this distance of each other share one new buffer
set group_reach 120.0
# A group this close to its driver keeps it: a buffer would not shorten its wire
set driver_reach 80.0
set largest {buf sg13g2_buf_16 inv sg13g2_inv_16}

set block [ord::get_db_block]
# A macro's clock pin by its own place; flow/eco.tcl then sets a buffer
# that drives only macro pins in the free rows before them
proc centre {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Collect the sinks over the target, net by net
set over {}
set worst 0.0
set counted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # Clock buffers' inputs, diodes and the forwarded clock's output pad are not clock pins
    if {[string match sg13g2_antennanp $master] || [regexp {^sg13g2_(buf|inv)_} $master] || [[$inst getMaster] isPad]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      error "eco_clock: no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    incr counted
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_target} {
      dict lappend over [$net getName] [list $iterm $slew]
    }
  }
}
puts [format "eco_clock: %d clock sink pins, worst slew %.3f ns, %d nets with a pin over %.3f ns" \
  $counted $worst [dict size $over] $clock_slew_target]

# Write the edits
set plan [open $::env(FLOW_ECO_PLAN) w]
puts $plan "# Clock-pin slew edits, written by flow/eco_clock.tcl"
set resized 0
set buffers 0
dict for {name sinks} $over {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco_clock: clock net $name has no driving cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind] && $master ne [dict get $largest $kind]} {
    puts $plan "replace_cell \[get_cells [list [$inst getName]]\] [dict get $largest $kind]"
    puts "eco_clock: $name, [llength $sinks] pins over, driver [$inst getName] $master resized"
    incr resized
    continue
  }

  # Group the sinks over the target by place, one link at a time
  set groups {}
  foreach sink $sinks {
    lassign [centre [lindex $sink 0]] x y
    set joined {}
    set kept {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) <= $group_reach} {
          set near 1
          break
        }
      }
      if {$near} {
        set joined [concat $joined $group]
      } else {
        lappend kept $group
      }
    }
    lappend joined [list [lindex $sink 0] $x $y]
    set groups [concat $kept [list $joined]]
  }
  lassign [centre $driver] dx dy
  set index 0
  foreach group $groups {
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach member $group {
      lassign $member iterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    if {abs($cx - $dx) + abs($cy - $dy) < $driver_reach} {
      puts "eco_clock: $name, [llength $group] pins over beside the driver [$inst getName] ($master), left as they are"
      continue
    }
    set buffer eco_clock_[incr buffers]
    puts $plan [list eco_clock_buffer $buffer $pins [format %.2f $cx] [format %.2f $cy]]
    puts [format "eco_clock: %s, %d pins over at (%.0f, %.0f), %.0f um from the driver: buffer %s" \
      $name [llength $group] $cx $cy [expr {abs($cx - $dx) + abs($cy - $dy)}] $buffer]
  }
}
close $plan
puts "eco_clock: $resized drivers to resize and $buffers buffers to add"
