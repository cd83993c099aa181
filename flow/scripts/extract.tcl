# Writes the SPEF of a routed stage's database in a session of its own, which writes no database:
# extraction drops the router's minimum-area patches from the wires it reads.
source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

set stage $::env(EXTRACT_STAGE)
set ::clock_tree_built 1
load_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$stage.spef
