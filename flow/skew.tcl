# Colfax-L2C core clock skew

source flow/common.tcl
set database $::env(FLOW_SKEW_DB)
set result $::env(FLOW_SKEW_JSON)
set clock_name core_clk
set limit $skew_limit
puts "skew: reading $database"
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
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

# Take extracted parasitics where they exist, else the routes' or the placement's estimate
if {[info exists ::env(FLOW_SKEW_SPEF)] && $::env(FLOW_SKEW_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(FLOW_SKEW_SPEF)]
  }
  set parasitics extracted
} elseif {[info exists ::env(FLOW_SKEW_GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
  set parasitics global_route
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
sta::worst_slack_cmd max

# Collect the sinks: register clock pins and macro clock pins
set sinks {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set pin [get_pins "[$inst getName]/[$mterm getName]"]
      dict set sinks [get_full_name $pin] $pin
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}
puts "skew: [dict size $sinks] register and macro clock pins"

# Read the latest arrival of a rising clock edge at each sink, per corner
set figures {}
foreach corner {slow fast} {
  set earliest {}
  set latest {}
  set counted 0
  dict for {name pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set arrival {}
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock] && \
          $path_corner eq $corner && $path_clock eq $clock_name} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$arrival eq "" || $time > $arrival} {
          set arrival $time
        }
      }
    }
    $paths finish
    if {$arrival eq ""} {
      if {[dict exists $macro_pins $name]} {
        error "skew: macro clock pin $name has no propagated $clock_name arrival, $corner corner"
      }
      continue
    }
    incr counted
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
  }
  if {$earliest eq ""} {
    error "skew: no propagated $clock_name arrival at any sink, $corner corner"
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  dict set figures $corner $skew
  set measured $counted
  puts [format "skew: %s corner, %s arrives from %.3f ns (%s) to %.3f ns (%s), skew %.3f ns" $corner $clock_name \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] $skew]
  puts "skew: $counted sinks on $clock_name at the $corner corner"
}

# Judge the worst corner against the limit
set worst [tcl::mathfunc::max {*}[dict values $figures]]
set handle [open $result w]
puts $handle [format {{"clock": "%s", "parasitics": "%s", "sinks": %d, "skew_slow_ns": %.3f, "skew_fast_ns": %.3f, "limit_ns": %.3f}} \
  $clock_name $parasitics $measured [dict get $figures slow] [dict get $figures fast] $limit]
close $handle
if {$worst > $limit} {
  puts [format "skew: FAIL, %.3f ns is over the %.3f ns limit" $worst $limit]
  exit 1
}
puts [format "skew: PASS, %.3f ns within %.3f ns" $worst $limit]
