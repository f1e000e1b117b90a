# Port registers moved up the register tree towards the mean clock arrival
#
# The port budgets count from the register nearest the mean arrival of clk,
# which the gated registers set. The ungated registers sit some 40 to 60 ps
# later at SS, and those at the far ends of their leaf nets, the deposit
# unit's credit outputs and the ends of the top's scan chains among them,
# reached 90 ps after the mean, past the 5% of the period that a register on
# a port path may stand from it. Each register more than a window from the
# mean is moved from its leaf net up the register tree, at most three
# buffers, to the first net that brings it within a target at SS and FF.

# Latest rising arrival of a clock at a pin and corner, in ps
proc corner_arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [string map {\\ {}} $pin_name]] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ $clock \\^" [$path tag]]} {
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : $latest * 1e12}]
}

# The top's own registers at the far end of a path from or to a port
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set pins {}
  foreach port [get_ports -filter "direction == input"] {
    if {[regexp {^(clk|fab_clk|scan_clk_|rst_n|fab_rst_n|test_mode|scan_en)} [get_full_name $port]]} {
      continue
    }
    lappend pins {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach port [get_ports -filter "direction == output"] {
    lappend pins {*}[get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend registers $inst
    }
  }
  return [lsort -unique $registers]
}

proc align_port_registers {window target} {
  set block [ord::get_db_block]
  set means [dict create]
  foreach corner {ss ff} {
    dict set means $corner [expr {[mean_clock_arrival clk $corner] * 1.0}]
  }
  set moves {}
  set late 0
  foreach inst [port_registers] {
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set offsets [dict create]
    foreach corner {ss ff} {
      set arrival [corner_arrival $name/CLK clk $corner]
      if {$arrival ne ""} {
        dict set offsets $corner [expr {$arrival - [dict get $means $corner]}]
      }
    }
    if {[dict size $offsets] != 2 || max([dict get $offsets ss], [dict get $offsets ff]) <= $window} {
      continue
    }
    incr late

    # The first net up the register tree, at most three buffers up, on
    # which the register lands inside the target at SS and FF; a short stub
    # adds some 8 ps (7 ps measured on an estimated stub).
    set net $leaf
    set choice ""
    set reason "its leaf has no buffer"
    for {set level 0} {$level < 3 && $choice eq ""} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      set moved [dict create]
      set fits 1
      foreach corner {ss ff} {
        set offset [expr {[corner_arrival [$driver getName]/A clk $corner] + 8.0 - [dict get $means $corner]}]
        dict set moved $corner $offset
        if {abs($offset) > $target} {
          set fits 0
        }
      }
      if {$fits} {
        set choice $net
      } else {
        set reason [format "%+.1f and %+.1f on %s" [dict get $moved ss] [dict get $moved ff] [$net getName]]
      }
      if {[dict get $moved ss] < -$target || [dict get $moved ff] < -$target} {
        break
      }
    }
    if {$choice ne ""} {
      lappend moves [list $inst $choice $offsets $moved]
    } else {
      puts [format "port register %s: %+.1f ps at SS, %+.1f at FF, stays: %s" $name \
        [dict get $offsets ss] [dict get $offsets ff] $reason]
    }
  }
  foreach move $moves {
    lassign $move inst feed offsets moved
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $feed
    puts [format "port register %s: %+.1f ps at SS and %+.1f at FF from the mean, about %+.1f and %+.1f on %s" \
      [$inst getName] [dict get $offsets ss] [dict get $offsets ff] [dict get $moved ss] [dict get $moved ff] [$feed getName]]
  }
  puts "port registers over ${window} ps from the mean: $late, moved up the tree: [llength $moves]"
  return [llength $moves]
}
