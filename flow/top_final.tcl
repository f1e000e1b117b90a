# Final database, DEF and netlist of the routed top
source [file join [file dirname [info script]] top_load.tcl]

set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_route"}]
load_design $out/$source.odb

# Nets named like a cell
# Clock stages before the SRAM drivers' nets got the suffix _clock named
# each such net after its driver, which no netlist reader accepts.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_clock"
    puts "net $name renamed ${name}_clock"
  }
}

# Die-margin blockages
# The route stage blocks the die margins on the layers that run along them
# (flow/top_route.tcl). They only steer the routers, so they do not go into
# the final database, DEF or GDS.
set removed 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr removed
}
puts "routing blockages removed: $removed"

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
