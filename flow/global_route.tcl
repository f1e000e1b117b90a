# Global routing on M2 to M6 and repair on its parasitics
source [file dirname [info script]]/load.tcl
load_design $out/4_cts.odb
set block [ord::get_db_block]

# Layers
# Signals use M2 to the partition's top layer and clocks start on M4. M2
# loses a quarter of its tracks to the rails' vias, so it is derated more.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
set_global_routing_layer_adjustment M2 0.5

# Routing with its overflow
# The total overflow is read from the router's own congestion table, which
# -verbose prints at the end of every route, fresh or incremental.
proc route_with_overflow {args} {
  utl::teeStringBegin
  global_route {*}$args -allow_congestion -verbose
  set log [utl::teeStringEnd]
  set pattern {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)}
  if {![regexp $pattern $log -> overflow]} {
    puts "FAIL: no congestion table after global_route $args"
    exit 1
  }
  return $overflow
}

# Global route
pin_access
set first_overflow [route_with_overflow -congestion_report_file $out/reports/5_1_congestion.rpt]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints

# Repair on routed estimates
# Setup keeps the inner-edge margin of the earlier stages, and hold is
# mended again at both corners. The nets that repair touches are then
# routed again incrementally. The global route's parasitics read up to
# 50 ps kinder than the extraction after detailed routing, so setup repair
# here aims 40 ps above zero.
set boundary_margin 70
repair_design -slew_margin 20 -cap_margin 20
constrain_ports clk $boundary_margin -add_delay
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 40 -repair_tns 100
constrain_ports clk 0 -add_delay
unset_dont_use [get_lib_cells {ICG* HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

# Legalization and routing of the repaired nets
# The incremental reroute gets few rip-up rounds. Left with the default of
# 50 it ran for over 90 minutes without an end on mdu_port_ns, where the
# first route had left 20 overflowing gcells and legalization moved cells by
# only 0.18 um. Where legalization moves most cells (mdu_port_ew once moved
# every cell by 1.2 um and grew the wire length by 13%), the incremental
# session only closes and the block is routed afresh. A fresh route also
# follows any incremental one that leaves overflow, with the first route's
# 50 rounds: on mdu_port_ns 20 rounds left 27 overflowing gcells where the
# first route had left 20.
set positions {}
foreach inst [$block getInsts] {
  dict set positions [$inst getName] [$inst getLocation]
}
global_route -start_incremental
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $positions [$inst getName]]} {
    lassign [dict get $positions [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    incr moved [expr {abs($new_x - $x) + abs($new_y - $y)}]
  }
}
set mean_move [expr {double($moved) / [dict size $positions] / [[ord::get_db_tech] getDbUnitsPerMicron]}]
puts [format "legalization moved cells by %.2f um on average" $mean_move]

set repaired_report $out/reports/5_1_congestion_repaired.rpt
file delete -force $repaired_report
set rounds [expr {$mean_move < 0.5 ? 5 : 1}]
set overflow [route_with_overflow -end_incremental -congestion_iterations $rounds \
  -congestion_report_file $repaired_report]
set final_route incremental
if {$mean_move >= 0.5 || $overflow > 0} {
  file delete -force $repaired_report
  set overflow [route_with_overflow -congestion_iterations 50 -congestion_report_file $repaired_report]
  set final_route fresh
}

# Overflow limit
# A handful of overflowing gcells is left to the detailed router. Above
# that the stage stops, and the database is kept under another name so
# that detailed routing never starts from it.
set max_overflow 25
set summary [open $out/reports/5_1_global_route.txt w]
puts $summary "overflow_first_route $first_overflow"
puts $summary [format "legalization_move_um %.2f" $mean_move]
puts $summary "overflow_final $overflow ($final_route route)"
close $summary
puts "global route of $level ends with $overflow overflowing gcells ($final_route route, first route $first_overflow)"
if {$overflow > $max_overflow} {
  write_db $out/5_1_global_route_congested.odb
  puts "FAIL: global route of $level leaves $overflow overflowing gcells, more than $max_overflow"
  exit 1
}

write_db $out/5_1_global_route.odb
