# ECO on the routed partition: setup, hold, slew and capacitance repair on extracted parasitics
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/partition_edits.tcl
load_design $out/5_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Nets named like a cell
# Databases routed before the clock stage named its gate drivers' nets apart
# hold nets that share a cell's name, which no netlist reader accepts. Such a
# net takes the suffix _clock, as the clock stage now gives it.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_clock"
    puts "ECO: net $name renamed ${name}_clock"
  }
}

# Parasitics
# Sign-off's own SPEF of this layout is read when ECO_PARASITICS names the
# folder that holds it (one file a corner, SS.spef and FF.spef). Otherwise
# make extracts the routed database into 5_2_eco_before.spef first, in a
# session of its own. The extraction must stay out of this session because
# it rewrites the wires of every net in the database in its own order, and
# the detailed router reads those rewritten wires back with violations all
# over the block (525,747 after a quarter of the first pass on mdu_port_ns).
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  set spefs {}
  foreach corner $corners {
    dict set spefs $corner $::env(ECO_PARASITICS)/[string toupper $corner].spef
  }
} else {
  set spefs {}
  foreach corner $corners {
    dict set spefs $corner $out/5_2_eco_before.spef
  }
}
dict for {corner spef} $spefs {
  if {![file exists $spef]} {
    puts "FAIL: no parasitics for corner $corner ($spef)"
    exit 1
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints

source [file dirname [info script]]/eco_figures.tcl
figures "before the ECO"

# Net footprints
# A net's footprint is its pins with their cells' masters and places, so the
# nets that the ECO touched are those whose footprint changed.
proc footprints {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Fill comes out first so that new and resized cells find room. Slew and
# capacitance come first, then setup and hold at both corners. Setup aims
# 5 ps above zero, since the new wires are only estimated here. Hold aims
# 10 ps above, since flat timing reads hold inside a block 4 to 6 ps worse
# than the block alone, and a first round at 5 ps left three scan hops of
# mdu_port_ew 5.9 ps short at FF.
# Slew is repaired 20% inside the limit. The full detailed route after the
# ECO moves the slew of a long net by about 10 ps (write_data[17] of input
# slice 2 went from 335 to 345 ps), and with 10% sign-off still read up to
# 387 ps against 320 on the scan-enable nets of the input unit's clock-gate
# clones in mdu_port_ns, and 330 ps on 4 pins of mdu_port_ew.
remove_fillers
set before [footprints]
global_route -start_incremental

trunk_gate_drivers 25
lift_sram_clocks 10
buffer_ports_by_rule

repair_design -slew_margin 20
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells {ICG* HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# Legalization of new and resized cells only
# Every cell that is neither new nor resized is locked while the new ones
# are legalized, so that the guides of the other nets stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::teeStringBegin
set illegal [catch {check_placement -verbose} message]
utl::teeStringEnd
if {$illegal} {
  puts "FAIL: placement of $level after the ECO is not legal: $message"
  exit 1
}

# Wires of the changed nets
# These lose their wires here. The route session then destroys the wires of
# every other signal net too, but keeps those of the clock nets, so that the
# clock tree's latencies stay as they were signed off.
set after [footprints]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "ECO: $changed nets changed or moved"
global_route -end_incremental -congestion_report_file $out/reports/5_2_eco_congestion.rpt
global_connect
write_db $out/5_2_eco_placed.odb
