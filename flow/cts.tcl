# Clock tree, then setup and hold repair on propagated clocks
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/partition_edits.tcl
load_design $out/3_place.odb
read_constraints
set block [ord::get_db_block]

# Clock gate clones
# Each wide register's gate would sit at the root of a subtree that spans
# the partition, so its clock would arrive some 240 ps before its registers'
# and its enable, which comes late from the grant or the crossbar input,
# would miss. Each gate is therefore split into ICGx4 clones of at most 14
# sinks, small enough to drive them without a buffer. The sinks are cut
# into stretches along the long side and each stretch into two halves
# across it, so that every clone drives a compact patch of its register.
# The clones share the enable and test enable.
set sinks_per_gate 14
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
unset_dont_use [get_lib_cells ICG*]
proc along {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {$::long_axis eq "x" ? [$box xMin] : [$box yMin]}]
}
proc across {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {$::long_axis eq "x" ? [$box yMin] : [$box xMin]}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  puts "FAIL: no clock gates found in $level"
  exit 1
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks [list $iterm [along $iterm]]
    }
  }
  $gate swapMaster $gate_master
  set stretches [expr {int(ceil([llength $sinks] / (2.0 * $sinks_per_gate)))}]
  if {[llength $sinks] <= $sinks_per_gate} {
    continue
  }
  set sinks [lsort -integer -index 1 $sinks]
  set stretch_size [expr {int(ceil([llength $sinks] / double($stretches)))}]
  set groups {}
  for {set stretch 0} {$stretch < $stretches} {incr stretch} {
    set members {}
    foreach sink [lrange $sinks [expr {$stretch * $stretch_size}] [expr {($stretch + 1) * $stretch_size - 1}]] {
      lappend members [list [lindex $sink 0] [across [lindex $sink 0]]]
    }
    set members [lsort -integer -index 1 $members]
    set half [expr {int(ceil([llength $members] / 2.0))}]
    lappend groups [lmap sink [lrange $members 0 [expr {$half - 1}]] {lindex $sink 0}]
    lappend groups [lmap sink [lrange $members $half end] {lindex $sink 0}]
  }
  set clone 0
  foreach group $groups {
    if {![llength $group]} {
      continue
    }
    if {$clone == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block $gate_master "[$gate getName]_clone$clone"]
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$clone"]
      [$driver findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $driver setLocation {*}[centre_of $group]
    $driver setPlacementStatus PLACED
    incr clone
  }
  puts "clock gate [$gate getName]: $clone clones for [llength $sinks] sinks"
}
detailed_placement

# Enable and test enable nets
# Cloning spreads each enable and scan_en over the length of the partition,
# after placement has repaired them, so they are buffered again here.
estimate_parasitics -placement
repair_design
detailed_placement

# Tree
# One tree is built from the test clock mux's output, which the gates'
# clock pins share, with the gates as ordinary sinks beside the registers.
# SRAM clock pins are taken off first, since the tree builder would give
# them and the gates a macro tree of their own. Its wires are estimated on
# M5, where it is routed, and its buffers are LVT.
set root_net [[[lindex $gates 0] findITerm CLK] getNet]
set sram_clocks {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clocks $iterm
  }
}
foreach iterm $sram_clocks {
  $iterm disconnect
}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [$root_net getName] -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay

# Gates one level up
# A gate on a leaf net would add its own delay to its registers' latency,
# about 40 ps at SS, and push them away from the ungated registers. Each
# gate therefore takes the place of a leaf buffer. Gates whose leaf buffers
# share a parent are split into runs of up to six along the long side, and
# each run gets a copy of that parent, fed from the parent's input and placed
# amid the run, so the gates see the same arrival as the leaf buffers' inputs
# without loading the parent. Leaf buffers left without a register go.
set gates_per_driver 6
set runs [dict create]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set leaf [driver_of [[$gate findITerm CLK] getNet]]
  set leaf_input [[$leaf getInst] findITerm A]
  if {$leaf_input eq "NULL"} {
    continue
  }
  set parent [driver_of [$leaf_input getNet]]
  if {$parent eq "" || [[$parent getInst] findITerm A] eq "NULL"} {
    continue
  }
  dict lappend runs [[$parent getInst] getName] [list [$gate findITerm CLK] [along [$gate findITerm CLK]]]
}
set gate_drivers 0
dict for {parent_name clocks} $runs {
  set parent [$block findInst $parent_name]
  set clocks [lsort -integer -index 1 $clocks]
  set count [expr {int(ceil([llength $clocks] / double($gates_per_driver)))}]
  set size [expr {int(ceil([llength $clocks] / double($count)))}]
  for {set run 0} {$run < $count} {incr run} {
    set members [lmap clock [lrange $clocks [expr {$run * $size}] [expr {($run + 1) * $size - 1}]] {lindex $clock 0}]
    # The copy and its net must not share a name, or the written netlist
    # declares a wire and a cell alike and no reader accepts it.
    set driver [odb::dbInst_create $block [$parent getMaster] "${parent_name}_gates$run"]
    set net [odb::dbNet_create $block "${parent_name}_gates${run}_clock"]
    $net setSigType CLOCK
    [$driver findITerm A] connect [[$parent findITerm A] getNet]
    [$driver findITerm Y] connect $net
    foreach clock $members {
      $clock disconnect
      $clock connect $net
    }
    $driver setLocation {*}[centre_of $members]
    $driver setPlacementStatus PLACED
    incr gate_drivers
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  if {[llength [lsearch -all -inline -not -glob [lmap load $loads {$load getName}] clkload*]]} {
    continue
  }
  foreach load $loads {
    odb::dbInst_destroy $load
  }
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "clock gates on $gate_drivers copies of their leaf buffers' parents, $removed idle leaf buffers removed"

# SRAM clocks
# An SRAM clock pin loads 25 fF, so each SRAM gets a BUFx12 of its own beside
# its pins, fed from the input of the nearest leaf buffer. That puts it on
# the leaf level, in step with the registers.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
set sram_driver [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [lsort -unique [lmap iterm $sram_clocks {$iterm getInst}]] {
  set pins [lsearch -all -inline -exact -index 0 [lmap iterm $sram_clocks {list [$iterm getInst] $iterm}] $inst]
  set pins [lmap pin $pins {lindex $pin 1}]
  set box [[lindex $pins 0] getBBox]
  set nearest ""
  set distance 0
  foreach leaf $leaf_buffers {
    set leaf_box [$leaf getBBox]
    set gap [expr {abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])}]
    if {$nearest eq "" || $gap < $distance} {
      set nearest $leaf
      set distance $gap
    }
  }
  set driver [odb::dbInst_create $block $sram_driver "[$inst getName]_clock_driver"]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  [$driver findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  # The driver stands a few microns out from the pin edge, clear of the
  # SRAM's halo, where the rails have no strap vias and a BUFx12 at the
  # pins read 1.26% of drop.
  set macro_box [$inst getBBox]
  set clearance [expr {round(3.0 * $dbu)}]
  if {abs([$box xMin] - [$macro_box xMin]) < abs([$macro_box xMax] - [$box xMax])} {
    set x [expr {[$macro_box xMin] - $clearance - [[$driver getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $clearance}]
  }
  $driver setLocation $x [$box yMin]
  $driver setPlacementStatus PLACED
}
repair_clock_nets
detailed_placement

# Constraints on the built tree
# The SDC is read again with the tree marked as built, so that clocks are
# propagated and port budgets count from the registers' mean arrival. That
# arrival is measured as the SDC is read, so the parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Clock and port edits on the built tree
# Far gate drivers get trunk buffers, SRAMs whose reads miss take their
# clock a level up, and ports meet only buffers. The SDC is then read again,
# since the registers' mean arrival moves with the edits.
trunk_gate_drivers 25
lift_sram_clocks 10
buffer_ports_by_rule
detailed_placement
estimate_parasitics -placement
read_constraints

sta::redirect_file_begin $out/reports/4_cts_tree.txt
report_clock_skew
report_clock_latency
sta::redirect_file_end

# Setup and hold repair
# Inner-edge budgets are 70 ps tighter during setup repair, as at placement.
# Hold is repaired at both corners with scan_en and test_mode free, so shift
# and capture hold paths are mended too.
# Slew and capacitance are repaired with a margin, because the routed wires
# of long flop outputs and enable nets came out heavier than their estimates.
set boundary_margin 70
repair_design -slew_margin 20 -cap_margin 20
constrain_ports clk $boundary_margin -add_delay
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -repair_tns 100
constrain_ports clk 0 -add_delay
# The kit's hold buffers (HB*) are barred from synthesis by the platform's
# list but serve here as delay cells.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
utl::teeStringBegin
set illegal [catch {check_placement -verbose} message]
utl::teeStringEnd
if {$illegal} {
  puts "FAIL: placement of $level after the tree is not legal: $message"
  exit 1
}

write_db $out/4_cts.odb
