# Final database, netlist and DEF of a routed partition
source [file dirname [info script]]/load.tcl
load_design $::env(CHECKPOINT)

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
