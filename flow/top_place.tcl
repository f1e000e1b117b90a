# Top placement: timing-driven global placement, scan chains, repair and legalization
source [file join [file dirname [info script]] top_load.tcl]

load_design $out/2_2_pdn.odb
read_constraints
set block [ord::get_db_block]

if {[llength [dict get $partition_libs ss]] != 2} {
  puts "FAIL: placement needs the SS timing views of both partition levels"
  exit 1
}

# Constraint coverage
# Every endpoint, input and output must be constrained and every register
# clocked. Until the chains are stitched the open SI pins and the undriven
# scan outputs are let through.
proc check_coverage {allowed} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
  set report [sta::redirect_string_end]
  set uncovered {}
  foreach line [split $report "\n"] {
    set item [string trim $line]
    if {$item eq "" || [string match Warning:* $item]} {
      continue
    }
    set let_through 0
    foreach pattern $allowed {
      set let_through [expr {$let_through || [string match $pattern $item]}]
    }
    if {!$let_through} {
      lappend uncovered $item
    }
  }
  if {[llength $uncovered] > 0} {
    puts $report
    puts "FAIL: check_setup finds [llength $uncovered] unconstrained or unclocked items in $::level"
    exit 1
  }
}
check_coverage {*/SI scan_out*}

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
check_coverage {}

# Tie cells
# Synthesis leaves one tie cell for each constant. The high one held 1,029
# pins across the die (the deposit SRAMs' write masks and the partitions'
# port numbers), which the detailed router handles badly. Each load gets a
# tie cell of its own beside it.
foreach {tie pin} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells */$tie] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$tie/$pin
}

# Electrical and timing repair
# SLVT is released for timing repair alone, which swaps it in only on
# failing paths.
estimate_parasitics -placement
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Paths across a partition edge keep 60 ps of setup slack for capture mode.
# Repair therefore runs first with the partitions' clock pins 70 ps late,
# which tightens the paths that leave them, then 70 ps early, which
# tightens those that enter them, and 10 ps are left for legalization.
set boundary_margin 70
set partition_clocks [get_pins u_port_*/clk]
set_clock_latency $boundary_margin $partition_clocks
repair_timing -setup -repair_tns 100
set_clock_latency -$boundary_margin $partition_clocks
repair_timing -setup -repair_tns 100
unset_clock_latency $partition_clocks
repair_timing -setup -repair_tns 100

# Legalization
detailed_placement
optimize_mirroring
utl::teeStringBegin
set illegal [catch {check_placement -verbose} message]
utl::teeStringEnd
if {$illegal} {
  puts "FAIL: placement of $level is not legal: $message"
  exit 1
}
report_design_area

write_db $out/3_place.odb
