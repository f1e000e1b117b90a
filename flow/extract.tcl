# Extraction of a routed database in a session of its own
source [file dirname [info script]]/load.tcl
load_design $::env(CHECKPOINT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
