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

proc figures {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew misses %d, capacitance misses %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $slew $cap]
}
figures "before the ECO"

# Net footprints
# A net's footprint is its pins with their cells' masters and places. A net
# whose footprint changes loses its wires and is routed again.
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
# capacitance come first, then setup and hold at both corners. The repair
# aims 5 ps above zero, since the new wires are only estimated here.
remove_fillers
set before [footprints]
global_route -start_incremental

trunk_gate_drivers 25
lift_sram_clocks 10
buffer_ports_by_rule

repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells {ICG* HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Legalization of new and resized cells only
# Every cell that is neither new nor resized is locked while the new ones
# are legalized, so that the rest of the routing stays valid.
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
set after [footprints]
set reroute [dict create]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $reroute] nets to route again"
global_route -end_incremental -congestion_report_file $out/reports/5_2_eco_congestion.rpt

# Guides of the untouched nets
# The routed database keeps the global route's guides of every net, and the
# detailed router assigns tracks to each net that has guides, over its own
# wires (270,000 wires on mdu_port_ew). Only the nets to route again keep
# their guides, which cut that to 21,000. Note that a net unrouted by the
# retry below has no guides left.
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $reroute [$net getName]] && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr cleared
  }
}
puts "ECO: guides of $cleared routed nets cleared"
global_connect

# Detailed route and fill, as in the route stage
# New and resized cells can leave a neighbour's pin without an access point,
# and the router then stops with DRT-1231 on a net that the ECO never
# touched. That net loses its wires and the router runs again, up to three
# times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set stopped [catch {detailed_route -output_drc $out/reports/5_2_eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$stopped} {
    break
  }
  if {$attempt == 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
    puts "FAIL: detailed routing of $level after the ECO stopped: $message"
    write_db $out/5_2_eco_failed.odb
    exit 1
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "ECO: $inst_name/$pin_name has no access point, net [$net getName] routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  puts "FAIL: detailed routing of $level after the ECO leaves $violations violations"
  write_db $out/5_2_eco_failed.odb
  exit 1
}
set fillers {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {L R SL} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Database, then timing on the new wires
# The database is written ahead of the extraction, which would rewrite its
# wires, and takes its own name only once the figures are out.
write_db $out/5_2_eco_unchecked.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_2_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_2_eco.spef
}
figures "after the ECO"
file rename -force $out/5_2_eco_unchecked.odb $out/5_2_eco.odb
