# Clock arrivals and setup repair on the top's built tree

# Clock arrival at a pin, the latest rising edge at SS, in ps
# With required at 0, a pin that the clock does not reach gives an empty
# result instead of stopping the stage.
proc clock_arrival {pin_name clock {required 1}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ ss \\S+ $clock \\^" [$path tag]]} {
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq "" && !$required} {
    return ""
  }
  if {$latest eq ""} {
    puts "FAIL: no arrival of $clock at $pin_name"
    exit 1
  }
  return [expr {$latest * 1e12}]
}

# Setup repair with a margin at the partition edges
# Paths across a partition edge keep 60 ps of setup slack for capture mode.
# Repair therefore runs with each partition's clock pin late by the margin,
# which tightens the paths that leave the partitions, then early, which
# tightens those that enter them, and then on time. On a built tree a
# latency set on a pin replaces the propagated arrival there for the paths
# that it clocks, so it is the measured arrival plus or minus the margin.
proc repair_partition_setup {margin args} {
  set partitions {u_port_xp u_port_xm u_port_yp u_port_ym}
  set propagated [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set arrivals {}
  foreach instance $partitions {
    dict set arrivals $instance [expr {$propagated ? [clock_arrival $instance/clk clk] : 0.0}]
  }
  foreach shift [list $margin -$margin] {
    dict for {instance time} $arrivals {
      set_clock_latency [expr {$time + $shift}] [get_pins $instance/clk]
    }
    repair_timing -setup -repair_tns 100 {*}$args
  }
  unset_clock_latency [get_pins u_port_*/clk]
  repair_timing -setup -repair_tns 100 {*}$args
}

# Hold repair
# Every hold path is repaired, test mode included. Hold buffers are capped
# at a tenth of the instances, and a repair that reaches the cap leaves the
# rest open.
#
# A link wire runs straight from its pin at the die edge into the partition
# beside it, with no row in between. A hold buffer on it lands in the centre,
# some 50 um away across the partition, and the two long wires that result
# overflowed the top's global route by 21,000 gcells. These wires are
# therefore kept as they are, and their hold at the top is left to sign-off.
proc port_to_partition_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getBTerms]] != 1} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getType] eq "BLOCK"
        && [string match u_port_* [[[lindex $iterms 0] getInst] getName]]} {
      lappend nets [get_nets [$net getName]]
    }
  }
  return $nets
}

proc repair_link_hold {} {
  set links [port_to_partition_nets]
  puts "link wires kept out of hold repair: [llength $links]"
  set_dont_touch $links
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10} message]} {
    puts "hold repair stopped: $message"
  }
  unset_dont_touch $links
}
