# Detailed route of the ECO's database, fill, and timing on the new wires
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_figures.tcl
source [file dirname [info script]]/route_mend.tcl
load_design $out/5_2_eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Guides of every net
# The route stage's guides stay in the database and the incremental global
# route replaced those of the changed nets, so a net with two or more pins
# and no guides means the global route lost it.
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  puts "FAIL: [llength $unguided] nets have no guides, for example [lrange $unguided 0 4]"
  exit 1
}

# Every signal wire goes, and the clock wires stay
# Routing only the changed nets over the old wires left 15 violations on
# mdu_port_ns after five passes, which the router's stubborn-tile pass then
# chased past 18 GB. A full detailed route of the signal nets on the kept
# guides costs about as much as the route stage and settles as it does.
# The clock nets keep their wires unless the ECO changed them, since a new
# route of a leaf net moved its registers' clock by up to 14 ps and broke
# hold on a scan hop by 4.9 ps.
set destroyed 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "ECO: wires of $destroyed signal nets destroyed, $kept clock nets keep theirs"

# Detailed route
# Violations that the full route leaves are mended for up to five rounds of
# 20 router iterations each (flow/route_mend.tcl); any left after those stop
# the stage.
proc eco_route {end_iteration} {
  global level out
  if {[catch {detailed_route -output_drc $out/reports/5_2_eco_drc.rpt -verbose 1 -droute_end_iter $end_iteration} message]} {
    puts "FAIL: detailed routing of $level after the ECO stopped: $message"
    exit 1
  }
}
eco_route [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : 64}]
set violations [route_mend 5 {eco_route 20}]
if {$violations > 0} {
  puts "FAIL: detailed routing of $level after the ECO leaves $violations violations"
  write_db $out/5_2_eco_failed.odb
  exit 1
}
puts "ECO: detailed routing of $level leaves 0 violations"

# Fill, as in the route stage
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
set ::clock_tree_built 1
read_constraints
figures "after the ECO"
file rename -force $out/5_2_eco_unchecked.odb $out/5_2_eco.odb
