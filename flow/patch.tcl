# Patch on the ECO's routed partition: slew and hold repair on sign-off's own
# parasitics, then a route of the changed nets alone
#
# The full ECO reroutes every signal net, and that route leaves a few pins a
# little past a limit that the ECO had met on its own extraction (a scan hop
# 5.8 ps short of hold on mdu_port_ew, 13 slew pins on mdu_port_ns). This
# stage reads sign-off's SPEF of the same layout, so it sees exactly what
# sign-off saw, mends those pins with a few cells, and routes only the nets
# that changed, over the wires of all the others.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_figures.tcl
source [file dirname [info script]]/route_mend.tcl
load_design $out/5_2_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Pins that the router reported without an access point, from its output
proc patch_unreachable_pins {} {
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::patch_log] {
    set cut [string last / $pin]
    lappend pins "[string range $pin 0 [expr {$cut - 1}]]/[string range $pin [expr {$cut + 1}] end]"
  }
  return [lsort -unique $pins]
}

# Sign-off's parasitics
if {![info exists ::env(PATCH_PARASITICS)] || $::env(PATCH_PARASITICS) eq ""} {
  puts "FAIL: PATCH_PARASITICS must name the folder of sign-off's SPEF of this layout"
  exit 1
}
foreach corner $corners {
  set spef $::env(PATCH_PARASITICS)/[string toupper $corner].spef
  if {![file exists $spef]} {
    puts "FAIL: no parasitics for corner $corner ($spef)"
    exit 1
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
figures "before the patch"

# Net footprints, as in the ECO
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
# Slew keeps the ECO's margin of 20%. Hold aims 10 ps above zero, and its
# buffers are capped at 1% of the cells, since only a few pins are expected.
remove_fillers
set before [footprints]
global_route -start_incremental
repair_design -slew_margin 20

# Slew that repair_design leaves
# repair_design buffers a long net along its placement estimate, and left
# two nets of mdu_port_ns as they were: the port buffer of scan_in[7], which
# drives the chain's first register 112 um away (414 ps at SS), and a wire
# buffer that drives 12 loads 60 um away (367 ps). Each net still over its
# limit gets one buffer midway between its driver and its loads' centre,
# which then drives every load.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# The nets are gathered first, since a load that is moved onto the new
# buffer's net would otherwise name that net next.
set split_nets [dict create]
foreach pin [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  dict set split_nets [get_full_name $net] $net
}
dict for {name net} $split_nets {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {![llength $loads] || [llength $drivers] != 1} {
    puts "FAIL: net $name over its slew limit has [llength $drivers] drivers and [llength $loads] loads"
    exit 1
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [[sta::sta_to_db_pin $drivers] getAvgXY] found x y
  set mid_x [expr {($x + $sum_x / double([llength $loads])) / 2.0 / $dbu}]
  set mid_y [expr {($y + $sum_y / double([llength $loads])) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $loads -location [list $mid_x $mid_y] \
    -buffer_name patch_split -net_name patch_split_net
  puts [format "patch: net %s split by a buffer at (%.2f, %.2f) um before its %d loads" $name $mid_x $mid_y [llength $loads]]
}
# Setup before hold, with a margin for the changed nets' new wires, since a
# patch of 64 hold buffers left one path 0.3 ps short at sign-off. On
# mdu_port_ew a margin of 5 ps still left a sibling path 0.2 ps short, so
# that level takes 15. Only sizes, Vt and pin order change here: a clone that
# the repair added beside a routed BUFx3 of fanout 26 came out 61 ps late
# once routed.
repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN) -repair_tns 100 \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 1

# Legalization of new and resized cells only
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
  puts "FAIL: placement of $level after the patch is not legal: $message"
  exit 1
}

# Wires of the changed nets
set after [footprints]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
}
puts "patch: [llength $changed] nets changed or moved: [lrange $changed 0 19]"
global_route -end_incremental
global_connect

# Detailed route of the changed nets, over the other nets' wires
# A new cell can take the access point of a neighbour's pin whose net was not
# changed, and the router then stops with DRT-1231 on that pin. Its net loses
# its wires too and the route is run again, up to five times.
proc patch_route {} {
  global block level out
  set retries 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/reports/5_3_patch_drc.rpt -verbose 1 -droute_end_iter 20} message]
    set ::patch_log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231} $message] || [incr retries] > 5} {
      puts "FAIL: detailed routing of $level after the patch stopped: $message"
      exit 1
    }
    set pins [patch_unreachable_pins]
    if {![llength $pins]} {
      puts "FAIL: detailed routing of $level stopped with DRT-1231, and the pin was not found in the log"
      exit 1
    }
    foreach pin $pins {
      lassign [split $pin /] inst_name mterm
      set inst [$block findInst $inst_name]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $mterm] getNet]}]
      if {$net eq "NULL"} {
        puts "FAIL: DRT-1231 names $pin, which is not a connected pin"
        exit 1
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "patch: $pin had no access point; net [$net getName] is routed again"
    }
  }
}
patch_route
# Violations that the route leaves are mended for up to five rounds
# (flow/route_mend.tcl); any left after those stop the stage.
set violations [route_mend 5 patch_route]
if {$violations > 0} {
  puts "FAIL: detailed routing of $level after the patch leaves $violations violations"
  write_db $out/5_3_patch_failed.odb
  exit 1
}
puts "patch: detailed routing of $level leaves 0 violations"

# Fill, as in the route stage
set fillers {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {L R SL} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
utl::teeStringBegin
set illegal [catch {check_placement -verbose} message]
utl::teeStringEnd
if {$illegal} {
  puts "FAIL: placement of $level after the patch's fill is not legal: $message"
  exit 1
}
write_db $out/5_3_patch.odb
