# Clock and port edits of a partition, shared by the clock stage and the ECO
# Each needs a timed design with propagated clocks.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc sta_pin {iterm} {
  set inst [string map {\\ {}} [[$iterm getInst] getName]]
  return [get_pins $inst/[[$iterm getMTerm] getName]]
}

proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc worst_slack {iterms} {
  set worst 1e9
  foreach iterm $iterms {
    set slack [get_property [sta_pin $iterm] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Gate drivers far from their tree buffer
# The clock stage puts each run of gate drivers on a copy of its leaf
# buffers' parent, fed from the parent's input. Where one tree buffer feeds
# several such copies across the partition, the wire to the far ones adds up
# to 50 ps at SS, and the registers behind those gates arrive late against
# the mean, which fails port skew. Every gate driver whose clock comes more
# than wire_limit ps after its tree buffer's output therefore moves to a copy
# of that buffer, fed from the buffer's input and placed amid the moved
# drivers, one copy for each run.
proc trunk_gate_drivers {wire_limit} {
  set block [ord::get_db_block]
  set runs [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_gates[0-9]+$} [$inst getName] -> parent_name] || [$inst findITerm A] eq "NULL"} {
      continue
    }
    set input [$inst findITerm A]
    set source [driver_of [$input getNet]]
    if {$source eq "" || [[$source getInst] findITerm A] eq "NULL"} {
      continue
    }
    set wire [expr {[late_arrival $input] - [late_arrival $source]}]
    if {$wire > $wire_limit} {
      dict lappend runs $parent_name $input
      puts [format "gate driver %s clocked %.1f ps after %s" [$inst getName] $wire [[$source getInst] getName]]
    }
  }
  dict for {parent_name inputs} $runs {
    set source [[driver_of [[lindex $inputs 0] getNet]] getInst]
    set trunk [odb::dbInst_create $block [$source getMaster] "${parent_name}_trunk"]
    set net [odb::dbNet_create $block "${parent_name}_trunk_clock"]
    $net setSigType CLOCK
    [$trunk findITerm A] connect [[$source findITerm A] getNet]
    [$trunk findITerm Y] connect $net
    foreach input $inputs {
      $input disconnect
      $input connect $net
    }
    $trunk setLocation {*}[centre_of $inputs]
    $trunk setPlacementStatus PLACED
  }
  puts "[dict size $runs] runs of gate drivers on trunk buffers of their own"
}

# SRAM clocks one level up
# An SRAM whose read paths miss setup takes its clock from the input of the
# tree buffer that feeds its clock driver, which brings its edge forward by
# that buffer's delay, about 40 ps. It is done only where the paths into the
# SRAM keep skew_margin ps beyond that, and the read data leaves 240 ps after
# the edge, so hold after the SRAM is not at risk.
proc lift_sram_clocks {skew_margin} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clocks {}
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        lappend clocks $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      } else {
        lappend inputs $iterm
      }
    }
    set drivers [lsort -unique [lmap iterm $clocks {[[driver_of [$iterm getNet]] getInst] getName}]]
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [$block findInst [lindex $drivers 0]]
    set upstream [driver_of [[$driver findITerm A] getNet]]
    if {$upstream eq "" || [[$upstream getInst] findITerm A] eq "NULL"} {
      continue
    }
    set read_slack [worst_slack $outputs]
    set write_slack [worst_slack $inputs]
    set gain [expr {[late_arrival $upstream] - [late_arrival [[$upstream getInst] findITerm A]]}]
    if {$read_slack < 0 && $write_slack - $gain > $skew_margin} {
      set input [$driver findITerm A]
      $input disconnect
      $input connect [[[$upstream getInst] findITerm A] getNet]
      puts [format "%s clocked %.1f ps earlier, read slack %.1f ps, write slack %.1f ps" \
        [$inst getName] $gain $read_slack $write_slack]
    }
  }
}

# Port buffers
# Every load of an input port and the driver of an output port must be a
# buffer or an inverter. An input's other loads move behind a BUFx4 beside
# its pin, and the buffers and inverters stay on the pin, so the grant's
# wide inverters keep their arrival. An output driven by anything else gets
# a BUFx4 between driver and pin. Clock ports keep the test clock mux as
# their only load.
proc buffer_ports_by_rule {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set core [$block getCoreArea]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set logic {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != $input && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend logic $iterm
      }
    }
    if {![llength $logic]} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
    set inner [odb::dbNet_create $block "port_net_$name"]
    if {$input} {
      foreach iterm $logic {
        $iterm disconnect
        $iterm connect $inner
      }
    } else {
      $bterm disconnect
      $bterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    $buffer setLocation [expr {max([$core xMin], min([$box xMin], [$core xMax] - 1000))}] \
      [expr {max([$core yMin], min([$box yMin], [$core yMax] - 1000))}]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  puts "$buffered ports buffered"
}
