# Colfax-L2C session setup

if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}
set out $::env(FLOW_OUT)

# Read the slow and fast views
define_corners slow fast
foreach lib $::env(FLOW_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_LIBS_FAST) {
  read_liberty -corner fast $lib
}

# Keep the size-1 buffer out of every repair
# In runs closing-4, closing-5 and closing-7 the worst setup paths after the
# ECO ran through buf_1 fanout buffers of the placement stage's repair, at
# 0.40 to 0.43 ns of slew each once routed. The ECO already kept buf_1 out of
# the cells it adds, after its first round's repair_design split a T2
# register's fanout with a buf_1 that came to drive 0.16 pF once routed
# (1.03 ns of slew).
# The resizer takes set_dont_use only once a design is linked: each
# repairing stage calls this after read_db. The ECO also keeps synthesis's
# don't-use list (flow/eco.tcl); the stages before it may still size the
# scan flops, as they did before.
proc keep_repair_cells {} {
  set_dont_use $::repair_dont_use
}

# Give the forwarded clock the delay of its own launch cell and pad
# With ideal clocks the generated clock on tx_clk would leave its port at
# the edge itself, while the data beside it pays for the same cell and pad.
# The delay is measured at one corner, which then alone is valid, and it
# holds only until the tree is built and the clocks are propagated.
proc set_forwarded_clock_latency {corner} {
  foreach pin [get_pins -of_objects [get_nets [get_full_name [get_ports tx_clk]]]] {
    if {[string match bondpad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set bond $pin
    }
  }
  # Read the arrivals at the bond pad from the timer's own paths, since a
  # filtered path search through a generated clock's source can crash it
  sta::worst_slack_cmd max
  set link [sta::find_clock link_clk]
  set vertex [lindex [$bond vertices] 0]
  foreach {side delay} {late max early min} {
    foreach {edge mark} {rise ^ fall v} {
      set found {}
      set paths [$vertex path_iterator $edge $delay]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [split [$path tag]]
        if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq "link_clk" && [lindex $tag 4] eq $mark} {
          lappend found [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
      if {![llength $found]} {
        error "no $edge arrival from link_clk at the forwarded clock's bond pad, $corner corner"
      }
      set arrival [tcl::mathfunc::$delay {*}$found]
      set latency($side,$edge) [expr {$arrival - [sta::time_sta_ui [$link time $edge]]}]
    }
  }

  # Set them together, since each change clears the arrivals
  foreach key [lsort [array names latency]] {
    lassign [split $key ","] side edge
    set_clock_latency -source -$side -$edge $latency($key) [get_clocks tx_clk]
    puts [format "forwarded clock: tx_clk leaves %.3f ns after a %s edge of rx_clk, %s corner %s" \
      $latency($key) $edge $corner $side]
  }
}
